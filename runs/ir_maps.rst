IR drop maps
============

The maps show the static drop of every rail of both levels on the full-rate
workload, from the ``ir`` checks of the release runs (release 1.4, the clean
build of commit ``e41b5df``, whose figures equal release 1.3's). Static drop is linear in the load current, so
each map at 1.25 times peak is the peak map with every drop multiplied by
1.25. ``make ir-maps`` draws them into ``runs/`` with ``flow/ir_map.py`` from
``ir/NET.voltage.csv`` of each run, and ``make handoff`` draws the same maps
into the hand-off folder.

Every map is drawn north up on one colour scale, from blue at no drop to red
at 3% of the 0.7 V rail, which is the limit at 1.25 times peak. The bar at
the right edge shows that scale, with a white tick at 1% and at 2%. The worst
point is marked with a white square. Empty areas are black, because only
cell and macro pins carry points. The RAMs count with the specification's
power estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Worst drop at peak
     - At 1.25 times peak
     - Where it lies
     - Maps
   * - ``xsp_slice``
     - ``VDD`` (the chip's ``VDD_SW``)
     - 0.31%, 2.18 mV
     - 0.39%, 2.73 mV
     - North edge at x = 75.0 um, y = 117.5 um, at the buffer
       ``rebuffer1140``
     - ``ir_xsp_slice_VDD_peak.png``, ``ir_xsp_slice_VDD_125.png``
   * - ``xsp_slice``
     - ``VSS``
     - 0.26%, 1.85 mV
     - 0.33%, 2.31 mV
     - North edge at x = 107.1 um, y = 115.6 um, at the hold buffer
       ``hold2218``
     - ``ir_xsp_slice_VSS_peak.png``, ``ir_xsp_slice_VSS_125.png``
   * - ``xsp_top``
     - ``VDD``
     - 0.53%, 3.69 mV
     - 0.66%, 4.61 mV
     - South channel under ``u_slice2`` at x = 546.0 um, y = 6.5 um, at the
       buffer ``load_slew10404``
     - ``ir_xsp_top_VDD_peak.png``, ``ir_xsp_top_VDD_125.png``
   * - ``xsp_top``
     - ``VDD_SW``
     - 1.28%, 8.95 mV
     - 1.60%, 11.18 mV
     - The pins of ``u_slice3`` at x = 752.0 um, the slice farthest from its
       ``VDD_SW`` bumps
     - ``ir_xsp_top_VDD_SW_peak.png``, ``ir_xsp_top_VDD_SW_125.png``
   * - ``xsp_top``
     - ``VSS``
     - 1.22%, 8.56 mV
     - 1.53%, 10.69 mV
     - The pins of ``u_slice1`` at x = 234.9 um
     - ``ir_xsp_top_VSS_peak.png``, ``ir_xsp_top_VSS_125.png``

At the top, ``VDD_SW`` reaches only the slices' pins, and sign-off reports one
voltage for each slice, so that map paints each slice outline in the colour
of its pin voltage (7.53, 8.03, 8.50 and 8.95 mV at peak, west to east).

The drops of the two levels add. With the slice's own drop added and scaled
to 1.25 times peak, the rails reach 0.66% (``VDD``), 1.99% (``VDD_SW``) and
1.86% (``VSS``) of the 3% limit (``make check-ir``). In release 1.2 they were
2.20%, 1.94% and 2.53%, with the worst ``VDD`` and ``VSS`` points at a clock
leaf buffer in the north channel over ``u_slice0``. That point hung on the M7
strap of the one gap beside the slice, up to 96 um away, and release 1.3's
M7 stubs in the channels over each slice join those rows to the M8 straps
above them (:doc:`release_1_3`). ``VSS`` is now bound by the slices' own
pins. :doc:`top_ir` gives the grid and the load behind these figures.

Slice
-----

.. figure:: ir_xsp_slice_VDD_peak.png

   ``VDD`` at the measured peak

.. figure:: ir_xsp_slice_VDD_125.png

   ``VDD`` at 1.25 times peak

.. figure:: ir_xsp_slice_VSS_peak.png

   ``VSS`` at the measured peak

.. figure:: ir_xsp_slice_VSS_125.png

   ``VSS`` at 1.25 times peak

Top
---

.. figure:: ir_xsp_top_VDD_peak.png
   :width: 100%

   ``VDD`` at the measured peak

.. figure:: ir_xsp_top_VDD_125.png
   :width: 100%

   ``VDD`` at 1.25 times peak

.. figure:: ir_xsp_top_VDD_SW_peak.png
   :width: 100%

   ``VDD_SW`` at the measured peak

.. figure:: ir_xsp_top_VDD_SW_125.png
   :width: 100%

   ``VDD_SW`` at 1.25 times peak

.. figure:: ir_xsp_top_VSS_peak.png
   :width: 100%

   ``VSS`` at the measured peak

.. figure:: ir_xsp_top_VSS_125.png
   :width: 100%

   ``VSS`` at 1.25 times peak
