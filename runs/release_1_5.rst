Release 1.5
===========

Release 1.5 adds a 1.1 GHz grade of the strip beside the 1.0 GHz grade,
which stays release 1.4. The grade runs ``clk_core`` at 0.909 ns at SS with
the RTL, function, outline, pins, bumps, grid and macro places of release
1.4, and is a new layout at both levels from the same scripts, run with the
settings of ``flow/grade_1100.mk`` in ``build/grade-1100``
(``make grade-1100-TARGET``).

The report before layout
------------------------

``make grade-1100-timing-classes-base`` times the routed 1.4 layouts of both
levels, and both together flat, with the grade's constraints at SS and FF in
every mode, and sorts the endpoints within 100 ps of failing by path class
(``flow/timing/classes.py``). The crossing bounds are classes of their own,
and so is the ``pwr_ack`` bound. The table gives each class's worst setup
slack over every mode and corner, and the number of distinct endpoints that
fail it. Nothing failed at FF, and no hold check failed.

.. list-table::
   :header-rows: 1

   * - Class
     - Level
     - Worst setup (ps)
     - Failing endpoints
     - Planned means
   * - Butterfly (``operand_w`` into the multiplier halves, and into
       ``t_re``, ``t_im``)
     - slice, flat
     - -63.0
     - 202 a slice, 808 flat
     - SLVT on the failing paths
   * - Separation adders (``u_operand``)
     - slice, flat
     - -57.7
     - 42, 168
     - SLVT
   * - Bank read-add-write (RAM read data and products into the write pins)
     - slice, flat
     - -55.1
     - 219, 876
     - SLVT first, then the adders' placement at the banks' pins if SLVT
       falls short
   * - Conditioning (carrier ramp, ``A_NOM``)
     - top, flat
     - -51.7
     - 19
     - SLVT
   * - Dump adder (``readback_data`` into ``pair_*_q`` and ``total_*_q``)
     - top, flat
     - -47.6
     - 26
     - SLVT
   * - Window multiply (``u_weight_am``, ``u_weight_pm``)
     - top, flat
     - -43.4
     - 34
     - SLVT
   * - CORDIC stages
     - top, flat
     - -40.2
     - 28
     - SLVT
   * - ``pwr_ack`` bound (2,000 ps and one period)
     - top, flat
     - -39.3
     - 1
     - Hold padding that costs less at SS for its hold at FF
   * - Slice boundary
     - slice
     - -14.6 (``tw_data`` into ``tw_data_q``); the top's side +86.2
     - 4
     - SLVT in the slice, and the port budget of 600 ps kept
   * - Reset fan-out (``u_rst_core_sync`` into ``FRAME_CYCLES``)
     - top, flat
     - -3.0
     - 9
     - SLVT
   * - Crossing bounds (one period each)
     - top, flat
     - +622.1 (held access), +679.4 (read data), +691.1 (power request),
       +734.8 (done), +746.4 (request)
     - 0
     - None: each keeps one period
   * - Reset bound
     - top, flat
     - +363.0
     - 0
     - None
   * - Hold
     - slice, top, flat
     - +3.9, +13.5, +3.9 at FF
     - 0
     - Hold repair after each SLVT swap

The timer warns that the two clocks have no common period in reach
(STA-1010) and then times each crossing between the nearest pair of edges,
so a crossing without its bound would be timed against a few picoseconds.
Every crossing keeps its ``set_max_delay -ignore_clock_latency`` of one
``clk_core`` period and its hold false path, as in release 1.4, and the
``pwr_ack`` bound keeps the port's 2,000 ps and one period, on which the
three or four edges of a loss rest.

The grade's flow
----------------

The grade's settings are variables, and no script is copied.
``CORE_PERIOD_PS`` gives the constraints the period (909), and the scan pins'
budget outside shift stays 20% of it. ``SLICE_DIE_WIDTH`` fixes the slice's
die at 153.576 um (K1). ``SLVT_BUDGET`` adds SLVT to the layout's libraries,
bars it from repair and from the floorplan's own repair, and lets
``flow/timing/slvt.tcl`` swap the cells of the paths under 20 ps of setup
slack to SLVT, the cells on most paths first, in rounds, within 4,000
instances a level. The slice swaps before the repair after its clock tree
and again at global route. The top swaps at placement, after its tree and at
global route. Hold is repaired after each swap, and at global route the top
then pads ``pwr_ack`` with SLVT buffers (below). Synthesis keeps the 1.0 GHz
period.

Attempts
--------

Each run below was judged at global route or earlier, and each fix went
into the next one.

- The first slice took the grade's period into synthesis. The die script
  measured a width of 154.440 um, two steps over the frozen outline, which
  K1 foresaw. Synthesis now keeps the 1.0 GHz period in both grades, and the
  measured width is 153.576 um again.
- The floorplan's own timing repair reads no list of barred cells, and put
  2,318 SLVT cells into the slice before placement. The die script now bars
  SLVT in the grade. The filler step then stopped (DPL-0050, no fillers for
  SLVT rows), so fill takes the fillers of all three thresholds.
- The first top read -2,712.6 ps at placement, from ``pwr_ack`` through band
  3's enable and its clamps to ``scan_out[12]``. Synthesis had folded the
  ``pwr_ack`` term into an AO21 with the old enable, so case analysis on
  ``test_mode`` no longer cut ``pwr_ack`` off the clamps in ``func``, and
  the timer took the path between the nearest edges of the two clocks.
  Synthesis now keeps the isolation copies as written (K4 below).
- The next top ended at -60.8 ps of hold at SS and -35.5 ps at FF on
  ``pwr_ack``. The swap had taken the repair's hold buffers on that path,
  whose setup failed, to SLVT. Hold buffers no longer take part in the swap.
- The top then read -14.2 ps at global route on the dump adder, from
  ``u_port0.readback_data[32]`` into ``u_dump.pair_imag_q[0][31]``. Every
  cell of the path was SLVT but the two flops, and the capture clock was
  86.5 ps earlier than the launch clock (49.8 ps of it given back as
  reconvergence pessimism). The swap now takes scan flops too, but not
  those of the synchronizers and reset synchronizers, and hold is repaired
  after it. The top then read +20.1 ps at global route.
- That top passed sign-off (+28.9 ps of setup, +13.2 ps of hold) but failed
  the test-mode clamp case on its netlist: after a shift of ones the copies
  read 0100, not 1111. Every scan flop inverts the chain, so a constant
  shifted in reaches only the flops at odd places unchanged, and three of
  the grade's copies sat at even places. They took the inverse, the clamps
  of three slices opened with ``pwr_ack`` low, and the port registers then
  took unknowns. In the 1.0 GHz grade every copy sits at an odd place. The
  stitch now swaps a copy at an even place with the flop before it, and the
  case passes.

The same development run showed that two test scripts wrote into the
checkout's RTL: in the grade's tree ``rtl`` is a link, and ``cp -r`` of it
copied the link, so the reset check's bad input and the isolation mutants
edited the sources in place. They now copy with ``cp -rL``. The layouts of
that run that came after the edit were not used, and the release runs below
start from clean clones.

The ``pwr_ack`` bound
---------------------

``pwr_ack`` is timed to ``clk_reg``, whose tree is short (about 100 ps at
SS), and taken by ``u_power.u_ack_sync.stage1`` at the end of the
``clk_core`` tree, which is balanced against the slices' insertion delay
(about 620 ps at SS and 310 ps at FF). Its hold check therefore needs about
270 ps of delay at FF and 520 ps at SS. The bound counts from the
``clk_reg`` edge, 2,000 ps and one period, without the capture clock's
latency. In release 1.4 repair padded it with RVT buffers, which take
about 41 ps at SS and 12.6 ps at FF each, and left 70.1 ps of hold slack at
FF, so the path took 816 ps at SS and missed the 909 ps bound by 39.3 ps.

After the last hold repair, the grade's top takes the repair's buffers out of
that path and puts ``BUFx4`` SLVT buffers, about 20 ps at SS for 12.7 ps at FF
each, before the synchronizer until the hold slack reaches 25 ps
(``flow/top/route_timing.tcl``). The release run's figures follow below.

After the closure
-----------------

``make grade-1100-timing-classes`` on the grade's routed levels of the
second release run (commit ``0e7d2e6``) gives the figures below, with
no failing endpoint in any class, mode or corner.

.. list-table::
   :header-rows: 1

   * - Class
     - Before (1.4 layouts at 909 ps)
     - After (the grade)
   * - Butterfly
     - -63.0
     - +26.8
   * - Separation adders
     - -57.7
     - +33.4
   * - Bank read-add-write
     - -55.1
     - +24.3
   * - Conditioning
     - -51.7
     - +32.7
   * - Dump adder
     - -47.6
     - +23.1
   * - Window multiply
     - -43.4
     - +27.3
   * - CORDIC
     - -40.2
     - +24.5
   * - ``pwr_ack`` bound
     - -39.3
     - +179.7
   * - Slice boundary, in the slice
     - -14.6
     - +34.1
   * - Slice boundary, the top's side
     - +86.2
     - over +100 (not listed)
   * - Reset fan-out
     - -3.0
     - over +100 (not listed)
   * - Crossing bounds, least
     - +622.1 (held access)
     - +608.5 (held access)
   * - Reset bound
     - +363.0
     - +433.7
   * - Hold at FF: slice, top, flat
     - +3.9, +13.5, +3.9
     - +9.3, +12.6, +9.3

The slice keeps giving the top 600 ps of each cycle at its pins. At 909 ps
the top's side of the boundary paths had +86.2 ps on the 1.4 layout and the
slice's side -14.6 ps, which SLVT closed (+34.1 ps), so no budget moved. The
top's side has more than 100 ps.

The padding step sizes ``pwr_ack``'s padding with placement parasitics. In
the first release run's top it read +1.0 ps of hold at global route and
+46.3 ps once extracted. In the second::

  pwr_ack padding: hold slack 36.2 ps with 16 repair buffers
  pwr_ack padding: 20 SLVT buffers, hold slack 35.2 ps, setup slack 169.1 ps

On that routed top, with extracted parasitics, the path has +48.4 ps of
hold at FF and the bound +179.7 ps of setup at SS.

SLVT and area
-------------

.. list-table::
   :header-rows: 1

   * - Level
     - SLVT after the tree
     - SLVT at global route
     - SLVT in the final layout
     - Share
   * - Slice
     - 590
     - 526
     - 526 of 16,866
     - 3.12%
   * - Top
     - 1,338 (1,956 at placement)
     - 757
     - 777 of 27,337, with the 20 padding buffers
     - 2.84%
   * - Strip (four slices and the top)
     -
     -
     - 2,881 of 94,801
     - 3.04%

Repair resizes some swapped cells back to LVT after each swap, since SLVT is
barred from it, so the count falls between the stages. In the slice, SLVT
went to 92 full adders, 84 scan flops, 56 AO21 and 49 inverters, among
others, on the butterfly, separation and bank paths, and in the top to 214
scan flops, 178 majority gates and 116 full adders, on the dump adder, the
window multiply and the CORDIC (second release run).

The slice's cell area by stage, from the flow's reports of the release run
(cells and macros over the core):

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.0 GHz grade (um2)
     - 1.1 GHz grade (um2)
     - Growth (um2)
   * - Floorplan
     - 9,295
     - 9,299
     - +4
   * - Placement
     - 9,641
     - 9,654
     - +13
   * - Clock tree and repair
     - 9,671
     - 9,685
     - +14
   * - Global route and repair
     - 9,775
     - 9,793
     - +18
   * - Routed
     - 9,775
     - 9,798
     - +23

The growth stays within the plan's 30 um2, and the grade's slice is at
54.96% (``make check-util``), against 54.83% for the 1.0 GHz grade. The top
grew by 4 um2 (82,451 to 82,455).

Both grades side by side
------------------------

From the second release run. Timing is sign-off's at SS for setup and at FF
for hold, power at TT on the full-rate workload at each grade's clock, with
every RAM at its estimate (1.1 times in the 1.1 GHz grade), IR at the
measured peak.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - Slice setup, hold
     - +35.3 ps, +3.8 ps
     - +26.9 ps, +9.1 ps
   * - Top setup, hold
     - +43.7 ps, +13.7 ps
     - +26.9 ps, +12.5 ps
   * - Flat setup, hold (every mode)
     - +28.0 ps, +3.9 ps
     - +23.1 ps, +9.3 ps
   * - Power, slice and strip
     - 25.71 mW, 119.8 mW
     - 28.21 mW, 131.7 mW
   * - Leakage at TT, slice, top's own, strip
     - 2.20 mW, 0.66 mW, 9.44 mW (7.9%)
     - 2.20 mW, 0.67 mW, 9.49 mW (7.2%)
   * - IR, slice ``VDD`` and ``VSS``
     - 0.31%, 0.26%
     - 0.31%, 0.29%
   * - IR, top ``VDD``, ``VDD_SW``, ``VSS``
     - 0.53%, 1.28%, 1.22%
     - 0.64%, 1.40%, 1.34%
   * - IR combined at 1.25 times peak, ``VDD``, ``VDD_SW``, ``VSS``
     - 0.66%, 1.99%, 1.86%
     - 0.80%, 2.14%, 2.04%
   * - Clock insertion at TT (sign-off), slice and top
     - 243.0 ps, 465.8 ps
     - 263.5 ps, 476.4 ps
   * - Clock skew (sign-off), slice and top
     - 17.8 ps, 38.7 ps
     - 18.9 ps, 28.1 ps
   * - Clock-pin slew at SS, slice and top (own check)
     - 36.0 ps, 64.4 ps
     - 35.5 ps, 50.8 ps
   * - Utilization of the slice
     - 54.83%
     - 54.96%
   * - Placed cells, slice and top
     - 16,682, 27,712
     - 16,849, 27,328
   * - SLVT, strip
     - 0%
     - 3.04%

The IR maps of the grade's rails, from its hand-off, are
``runs/ir_1100_*.png``, from the second run, whose sign-off output is in
``runs/signoff_*.txt``. The grade's routed levels are pictured in
``runs/xsp_slice_1100_route.png`` and ``runs/xsp_top_1100_route.png``, and its
top's spare clusters in ``runs/xsp_top_1100_spares.png``.

.. image:: xsp_top_1100_route.png
   :width: 100%
   :alt: The routed strip of the 1.1 GHz grade

The first release run
---------------------

One ``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of
commit ``32ab2d5`` with ``build/`` an empty folder, in 121 minutes, with
both grades side by side and each sign-off run on seven cores. The 1.0 GHz
grade built its slice, the top's full flow, release 1.3 from its commit and
the ECO, and its GDS equal release 1.4's. The 1.1 GHz grade built both
levels in its tree, and its power sources equal the committed ones::

  PASS release 1.3 rebuilt: both GDS equal the released ones
  PASS the slice's GDS equals release 1.3's
  PASS the ECO's GDS equals release 1.4's
  SIGNOFF PASS xsp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS xsp_top: 30 passed; not applicable: lock, antenna, rebuilt, faults
  35 passed, 0 failed
  PASS the grade's power sources equal signoff/xsp_top.sources.toml
  SIGNOFF PASS xsp_slice_1100: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS xsp_top_1100: 30 passed; not applicable: lock, antenna, rebuilt, faults
  34 passed, 1 failed

The grade's ``frozen`` check found no change of pins, pin order or outline
at either level, and its ``equiv`` and ``rtl`` checks passed against the
one RTL. The clone had no locked limits beside it, so ``lock`` read N/A in
both grades; ``signoff lock`` in the working checkout passes.

The one own script that failed is the grade's clock-slew check, which holds
its clock pins to 60 ps at SS as well as at TT and FF::

  FAIL clock slew top func SS: 62.6 ps at sink u_port0.tw_valid$_SDFF_PP0_/CLK, over 60 ps
  FAIL clock slew top func SS: 62.0 ps at sink u_port1.ctl_rb_req$_SDFF_PP0_/CLK, over 60 ps
  FAIL clock slew top func SS: 62.1 ps at sink u_port1.tw_valid$_SDFF_PP0_/CLK, over 60 ps

The top's tree is built with a bound of 60 ps, which the tree builder meets
on its own estimate. The development top before the chain fix read 58.6 ps
there, and this one 62.6 ps. A trial layout of the top with a bound of
50 ps read 50.8 ps at SS, with +23.1 ps of setup and +12.9 ps of hold in
the flow's final report, and has not been signed off.

``make handoff`` (206 s for both grades) then wrote and checked every view
of the 1.0 GHz grade, with the pin order page unchanged and all 584 clamp
items passed. The 1.1 GHz grade's hand-off wrote its GDS, LEF, Liberty,
netlists, SPEF, SDC, port latencies and IR maps, passed the SDC read-back
and pin order tests, and stopped on the power intent::

  FAIL isolation iso_slice2_outputs: signal u_clamp2.enable is no net or port of xsp_top
  FAIL isolation iso_slice3_outputs: signal u_clamp3.enable is no net or port of xsp_top
  FAIL xsp_top: 4 problems in the power intent

Synthesis keeps the isolation copies as written in this grade, so the net at
each enable gate takes the copy's output name, ``u_iso<n>.enable``, where the
1.0 GHz grade's ECO drives ``u_clamp<n>.enable``. The clamp check accepts
both names, but the UPF names the latter. The fix names the net after the
clamp wrapper's port in the floorplan. Both misses stand in
``signoff/pending``.

``make release-1.4`` rebuilt release 1.4 from ``e41b5df`` in its own folder
in 176 s and matched both GDS digests::

  PASS release 1.4 rebuilt: both GDS equal the released ones

The second release run
----------------------

Commit ``3b4c255`` builds the grade's top tree to a 50 ps bound
(``TOP_TREE_SLEW_PS``) and renames each enable net after the clamp
wrapper's port in the floorplan::

  Enable net of slice 1 renamed u_clamp1.enable

A second ``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of
``0e7d2e6``, whose commits after ``3b4c255`` change only the README, with
``build/`` an empty folder and both grades side by side, beside a CI run.
The 1.0 GHz grade's results equal the first run's (the same GDS digests and
verdicts). The grade's slice is the same layout, with the same GDS digest,
and its top is new (digest ``bad28e56``)::

  SIGNOFF PASS xsp_slice_1100: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS xsp_top_1100: 30 passed; not applicable: lock, antenna, rebuilt, faults
  clock slew top func SS: 4358 sinks, worst 50.8 ps at u_port3.overrun$_SDFF_PP0_/CLK (limit 60), ...
  35 passed, 0 failed

The tree of the 50 ps bound has 770 pins against 404, and the top's clock
power at TT rises from 2.12 to 2.44 mW, 131.4 to 131.7 mW in all, within the
2% of the recorded figures.
The run took 117 minutes, and both grades passed every own script (35 of
35 each). ``make handoff`` (312 s) then wrote and checked every view of both
grades, and the 1.1 GHz grade's UPF read into its top cleanly::

  PASS power intent read and written back, every name found in xsp_top
  580 passed, 0 failed
  doc/pin_order.rst matches the routed DEF

The pin order page equals the committed one for both grades.
``make release-1.4`` matched release 1.4's digests again (196 s).

What was not run
----------------

- DRC was sampled, as the sign-off command does. Releases 1.0 to 1.3 were
  not rebuilt by their own targets, but ``make signoff`` rebuilds 1.3.
- The pending list is empty again after the second run.
- The grade's top bench runs, and the power-cycle bench, ran at 0.909 ns
  through the sign-off command's bench and ``gatesim`` checks and the
  isolation mutants' unmutated run; ``make test-bench`` and
  ``make test-pcycle`` were not run on their own in the grade's tree.
