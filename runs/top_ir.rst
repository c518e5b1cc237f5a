Static IR drop of the top
=========================

Once the top's limits named only the top's own RAMs, the top's ``power`` and
``ir`` checks ran for the first time (``signoff run signoff/xsp_top.toml
--only power,ir`` on the routed layout of commit ``00fe87b``). Power passed
at 316.4 mW, of which 286.1 mW were the four slices at 71.52 mW each. The
drop missed the top's share of 2.0% on two rails::

  fail drop/VDD_SW: 7.6053 % (at most 2), 53.2 mV at u_slice3 (752.004, 68.127)
  fail drop/VSS: 4.8284 % (at most 2), 33.8 mV at u_slice2 (593.892, 67.743)
  VDD: 1.25 %, 8.77 mV at 77.6, 131.5 um (north channel over u_slice0)

Cause
-----

The voltage map of ``VDD_SW``, layer by layer, showed where the 53 mV were
lost: 44 mV in the M8 and M9 mesh between the bumps and the middle of each
slice, 2 mV from M8 to M7, and 7 mV from the M7 straps along the slice's M6
pins. Sign-off draws a hardened block's whole current from the point of each
supply pin that lies nearest the block's centre, so every slice sinks its
current along its vertical centre line.

Three things made the mesh weak for ``VDD_SW``:

- M8 gave ``VSS``, ``VDD_SW`` and ``VDD`` a third of its straps each, over the
  slices too, where ``VDD`` only feeds the channel rows.
- M9 over a slice gave ``VDD_SW`` two straps in six, less than ``VSS``,
  although ``VSS`` has about twice as many bumps there.
- The slices' M7 straps came every 8.64 um from an offset that left the
  nearest one 3.1 um from the centre of the slice, so each M6 pin carried its
  share of the slice current along that stretch.

The bump plan itself was checked against the specification: 17 x 3 sites on a
50 um pitch centred on the die, ``VSS`` on alternate sites, and the other
sites over the slices alternating between ``VDD_SW`` and ``VDD``. Of the four
assignments that alternate along both rows and columns, the one in use gives
the slices the most ``VDD_SW`` sites (2, 3, 3 and 2), and every site has at
least one strap of its own supply under its pad. Points along the whole 16 um
of each pad, instead of three, gained only 0.15 points.

The load was the other half of the cause. Of each slice's 71.52 mW,
65.36 mW were RAM power, and 45.7 mW of that came from the kit's RAM views,
which carry a placeholder energy of 1.345 pJ on every clock edge of every
RAM. Sign-off added the specification's estimate for IR analysis (0.9 mW a
``fakeram7_256x32``, 1.4 mW a ``fakeram_256x64``) on top of it.

Grid variants
-------------

Each variant was judged on the top's floorplan with the same static analysis
that sign-off runs (its solver, layer resistances, sources and the slices'
71.52 mW), in scratch runs before the layout was rebuilt. The first row
reproduces the sign-off figure within 0.2 points (the routed layout has the
top's cells too).

.. list-table::
   :header-rows: 1

   * - Grid
     - ``VDD_SW`` (%)
     - ``VSS`` (%)
   * - as routed at ``00fe87b``
     - 7.41
     - 4.82
   * - M7 pair centred on each slice
     - 6.31
     -
   * - and M8 as ``VSS VDD_SW VSS VDD_SW VDD``
     - 5.11
     - 2.73
   * - and M9 over a slice as 3 ``VDD_SW`` : 2 ``VSS`` : 1 ``VDD``
     - 4.13
     - 3.31
   * - and M8 as 3 ``VDD_SW`` : 2 ``VSS`` : 1 ``VDD``
     - 3.77
     - 3.74
   * - and the ``VDD`` strap of M8 in each channel
     - 3.90
     - 3.60
   * - and the M7 pairs every 4.32 um (committed)
     - 3.55
     - 3.38
   * - all of M8 and M9 over the slices to ``VDD_SW`` (bound)
     - 4.07
     -

The last row is no design: it gives ``VDD_SW`` every M9 strap over the slices
and most of M8 without the centred pair, and still reads 4.07%. At 71.5 mW a
slice no grid of M7 to M9 reaches 2.0% from these bumps.

Fix
---

- ``flow/top/pdn.tcl``: M8 and M9 as in the committed row, and the slices'
  M7 straps in pairs every 4.32 um with one pair centred on each slice. The
  top routes almost nothing on M7 over the slices (5 wire segments, 590 um, in
  the routed layout of ``00fe87b``), so the extra straps take no tracks that
  are used.
- ``flow/power/ram_views.py`` (``make ram-views``): sign-off reads copies of
  the kit's RAM views with zero internal power, so that each RAM counts with
  the specification's estimate and its leakage. A slice then draws 25.77 mW
  on the workload (``signoff run signoff/xsp_slice.toml --only power,ir`` on
  the layout of ``00fe87b``), of which 19.61 mW are RAMs, and the slice's own
  drop is unchanged at 1.90 mV (0.27%), since it lies in the registers along
  the north edge.

The figures after the rebuild are in the whole sign-off run of the top, in
:doc:`signoff_runs`.
