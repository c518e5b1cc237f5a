IR drop maps
============

The maps show the static drop of every rail of both levels on the full-rate
workload, from the ``ir`` checks of the release runs (release 1.2, the clean
build of commit ``9a4a7d8``; the slice's maps are those of releases 1.0 and
1.1, and the top's were drawn again from its new layout). Static drop is
linear in the load current, so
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
     - 0.27%, 1.90 mV
     - 0.34%, 2.38 mV
     - North edge at x = 75.0 um, y = 117.5 um, at the clock buffer
       ``clkbuf_leaf_19_clk_core``
     - ``ir_xsp_slice_VDD_peak.png``, ``ir_xsp_slice_VDD_125.png``
   * - ``xsp_slice``
     - ``VSS``
     - 0.27%, 1.90 mV
     - 0.34%, 2.38 mV
     - North edge at x = 139.6 um, y = 116.6 um, at the clock buffer
       ``clkbuf_leaf_11_clk_core``
     - ``ir_xsp_slice_VSS_peak.png``, ``ir_xsp_slice_VSS_125.png``
   * - ``xsp_top``
     - ``VDD``
     - 1.76%, 12.31 mV
     - 2.20%, 15.38 mV
     - North channel over ``u_slice0`` at x = 58.8 um, y = 131.2 um, at the
       clock buffer ``clkbuf_leaf_150_clk_core``, in the port rows farthest
       from an M7 strap of ``VDD``
     - ``ir_xsp_top_VDD_peak.png``, ``ir_xsp_top_VDD_125.png``
   * - ``xsp_top``
     - ``VDD_SW``
     - 1.28%, 8.97 mV
     - 1.60%, 11.21 mV
     - The pins of ``u_slice3`` at x = 752.0 um, the slice farthest from its
       ``VDD_SW`` bumps
     - ``ir_xsp_top_VDD_SW_peak.png``, ``ir_xsp_top_VDD_SW_125.png``
   * - ``xsp_top``
     - ``VSS``
     - 1.75%, 12.25 mV
     - 2.19%, 15.31 mV
     - The same rows as ``VDD``, at x = 58.9 um, y = 131.5 um
     - ``ir_xsp_top_VSS_peak.png``, ``ir_xsp_top_VSS_125.png``

At the top, ``VDD_SW`` reaches only the slices' pins, and sign-off reports one
voltage for each slice, so that map paints each slice outline in the colour
of its pin voltage (7.55, 8.05, 8.52 and 8.97 mV at peak, west to east).

The drops of the two levels add. With the slice's own drop added and scaled
to 1.25 times peak, the rails reach 2.20% (``VDD``), 1.94% (``VDD_SW``) and
2.53% (``VSS``) of the 3% limit (``make check-ir``). In release 1.1 they were
1.97%, 1.94% and 2.29%. The worst point is again a clock leaf buffer of the
top in those rows, now at x = 58.8 um, at the same power (120.01 against
120.06 mW), so the rise follows where the new tree put its leaf buffers. It
was not traced further. The top's ``VDD`` and
``VSS`` rose from 1.45% and 1.44% in the build of commit ``c58ea79``, whose
top was synthesized and placed before the slices' scan paths were timed.
The strip's power is the same (120.06 against 120.07 mW), and the north
channel over ``u_slice0`` holds about as many cells (679 against 674), so
the rise comes from where its cells and clock buffers now lie. It was not
traced further. :doc:`top_ir` gives the
grid and the load behind these figures.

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
