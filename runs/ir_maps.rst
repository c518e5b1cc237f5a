IR drop maps
============

The maps show the static drop of each rail on the workload, from the ``ir``
checks of the whole sign-off runs of both levels on the clean build of
commit ``c58ea79``. They are drawn by ``flow/ir_map.py`` (``make ir-maps``)
from ``ir/NET.voltage.csv``, north up, from blue at no drop to red at the
worst drop, which is marked with a white square. Empty areas are black, since
only cell and macro pins carry points. The RAMs count with the
specification's power estimates.

.. list-table::
   :header-rows: 1

   * - Map
     - Worst drop
     - Where
   * - ``ir_xsp_slice_VDD.png`` (the chip's ``VDD_SW``)
     - 1.90 mV, 0.27% (share 0.4%)
     - north edge at x = 75.0 um, in the clock and input registers
   * - ``ir_xsp_slice_VSS.png``
     - 1.90 mV, 0.27% (share 0.4%)
     - north edge at x = 139.6 um
   * - ``ir_xsp_top_VDD.png``
     - 10.14 mV, 1.45% (share 2.0%)
     - north channel over ``u_slice0`` at x = 65.1 um, the clamp and port
       rows farthest from an M7 strap of ``VDD``
   * - ``ir_xsp_top_VSS.png``
     - 10.10 mV, 1.44% (share 2.0%)
     - the same rows
   * - ``ir_xsp_top_VDD_SW.png``
     - 8.97 mV, 1.28% (share 2.0%)
     - ``u_slice3``, the slice farthest from its ``VDD_SW`` bumps

At the top, ``VDD_SW`` reaches only the slices' pins, and sign-off reports one
voltage for each slice, so that map paints each slice outline in the colour
of its pin voltage (the four lie between 7.55 and 8.97 mV). Added to the
slice's own drop and scaled to 1.25 times peak, the rails reach 1.81%
(``VDD``), 1.94% (``VDD_SW``) and 2.14% (``VSS``) of the 3% limit
(``make check-ir``). :doc:`top_ir` gives the grid and the load behind these
figures.

.. image:: ir_xsp_slice_VDD.png

.. image:: ir_xsp_slice_VSS.png

.. image:: ir_xsp_top_VDD.png
   :width: 100%

.. image:: ir_xsp_top_VSS.png
   :width: 100%

.. image:: ir_xsp_top_VDD_SW.png
   :width: 100%
