Release 1.4
===========

Release 1.4 fixes two faults of the strip that release 1.3 placed spares
for: a loss of ``pwr_ack`` now clears the frame timer, and in test mode every
clamp closes while ``pwr_ack`` is low. Both are made in the RTL (``git diff
491770e -- rtl`` shows the two changes and nothing else) and, as a
metal-only ECO, in the routed 1.3 top. The slice is release 1.3's.

The patch on the routed 1.3 top
-------------------------------

``make release-1.3`` exports ``491770e`` into ``build/release-1.3``, builds
both levels with that commit's flow and matches both GDS digests of release
1.3 (3 min 46 s)::

  PASS release 1.3 rebuilt: both GDS equal the released ones

``flow/eco/metal/derive.py`` then derives the patch from that routed
netlist, finding each net by its logic function rather than its name. The
timer takes its clear on 29 pins, over the inverted clear ``_06033_``
(``~(rst | start)``), two copies of it that the layout's repair made (the
buffer ``load_slew11806``, which serves the timer alone, and ``net10654``,
shared with the dealer) and ``net5635`` (``~start``). One pin
(``_19882_/A``) takes the clear itself rather than its inverse, so the patch
needs a NAND2 beside the AND2.

.. list-table::
   :header-rows: 1

   * - Fix
     - Spares used (cluster)
     - Rewired pins
     - New nets, routed length
   * - Frame timer
     - ``spare_frame_timer_6`` AND2x2, ``spare_frame_timer_4`` NAND2x1
       (``frame_timer``), each of ``_06033_`` (``~(rst | start)``) and
       ``_06013_`` (the inverted loss pulse, 13 um away)
     - 16 timer pins from the clear and its copies to the AND2, including
       the input of ``load_slew11806`` with its 13 loads, and
       ``_19882_/A`` to the NAND2
     - ``eco14_timer_run`` 24.7 um, ``eco14_timer_clear`` 4.1 um
   * - Clamp enable, band n
     - ``spare_band<n>_0`` INVx1 and ``spare_band<n>_11`` OA21x2 LVT
       (``band<n>``)
     - the old enable gate's output (AO21, ``_18461_`` to ``_18467_``)
       moves to a new net, the OA21 drives ``u_clamp<n>.enable``, and its
       A1 and the inverter take the nearest ``pwr_ack`` and ``test_mode``
       nets
     - ``eco14_band<n>_old_enable`` 0.4 to 5.1 um,
       ``eco14_band<n>_test_mode_n`` 0.5 to 1.2 um

That is 10 spares, 51 connections and 10 new nets. The inverters of bands 2
and 3 both take ``net7061``, the ``test_mode`` branch in the south channel
under slice 2. Band 3's inverter is 121 um from it, so the routed net grew to
170.3 um, and with the case analysis on ``test_mode`` lifted its slew is
149.2 ps at SS against the limit of 320 ps, so no spare buffer drives it
(J5). The 1.3 record's estimate of about 100 um was from the 1.2 layout.

``make metal`` applies the patch to a text copy of the routed netlist and
proves it equal to the 1.4 RTL, with ``scan_en`` held at 0 and ``test_mode``
and ``pwr_ack`` free, so that the enable is proved in test mode too::

  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
  assuming inputs held at constants: scan_en=0; the run starts from a reset
  Elapsed 12.24 s
  PASS the patched netlist equals the RTL

The control compares the unpatched routed netlist with the patched one,
register by register, and must find a difference at exactly the 400 inputs
that ``derive.py`` says the patch changes (132 timer registers and 67 port
registers behind each band's clamps)::

  Verdict: NOT-EQUIVALENT (exit 1)
       64 u_frame_timer.candidate_q data
       16 u_frame_timer.frame_cycles data
       16 u_frame_timer.largest_q data
       32 u_frame_timer.pair_q data
        4 u_frame_timer.pending_q data
       64 u_port0.readback_data data
  ...
  PASS the control differs at 400 points, the 400 inputs that the patch changes

The direct control, the unpatched netlist against the 1.4 RTL
(``make metal-control-rtl``), ended without an answer after 465 s with a
600 s budget, and after 37 minutes with the default budget, because a
difference needs a power-up, a frame and a loss, deeper than the search
reaches. That is not counted as the expected failure. The bench's netlist
cases below show the same difference on the routed 1.3 top.

Timing of the patch on 1.3
--------------------------

``make metal`` also reads the worst slack through each point that the patch
changes, on the routed 1.3 database with the SPEF of one corner per session,
and again with the patch made in memory and its new wires estimated from the
placement. In ``slices_off`` and ``scan_shift`` case analysis holds the
enables, so no path runs through them, and ``scan_shift`` has over 8.6 ns on
the timer.

.. list-table::
   :header-rows: 1

   * - Point (func)
     - SS setup, 1.3 / patched
     - FF hold, 1.3 / patched
   * - Timer clear loads
     - +160.2 / +85.1 ps
     - +90.2 / +117.2 ps
   * - Enable of band 0, 1, 2, 3
     - +157.3, +133.9, +105.9, +169.8 / +128.7, +104.5, +79.5, +144.9 ps
     - +93.0, +93.3, +117.6, +62.8 / +105.3, +105.8, +129.7, +70.9 ps
   * - Whole top, as the layout tool times it (sign-off: +43.7 and +13.7 ps)
     - +39.3 / +39.3 ps
     - +13.5 / +13.5 ps

The AND2 takes about 75 ps from the timer's clear, far from the top's worst
path, and the OA21 costs each enable 25 to 29 ps at SS, within the 14 to
30 ps that the plan expected.

The ECO stage
-------------

``make eco`` runs ``flow/eco/metal`` on the rebuilt 1.3 database: the edit
(the connections, with an incremental global route of the changed nets),
the detailed route of those nets around every other wire, the flow's own
finish and GDS merge, the timing report and the pictures. Each stage
compares every instance's master, place and orientation with the start and
fails on any difference. The stages took 80 s in all (patch 12 s, edit 6 s,
route 7 s, finish 16 s, GDS 15 s, six timing sessions 17 s, pictures 6 s).
The router left no DRC violation, no antenna violation and no unrouted net.

The ECO's timing report reads every changed net at SS and FF in every mode,
extracted (``reports/eco_timing.txt``):

.. list-table::
   :header-rows: 1

   * - Net (func)
     - SS setup
     - FF hold
     - Slew, case analysis lifted
   * - ``eco14_timer_run``
     - +88.0 ps
     - +115.8 ps
     - 91.8 ps
   * - ``u_clamp0.enable`` to ``u_clamp3.enable``
     - +143.2, +116.5, +85.4, +152.5 ps
     - +101.0, +87.2, +130.4, +70.8 ps
     - at most 54.1 ps
   * - ``net7061`` (band 3's ``test_mode`` branch)
     - not timed
     - not timed
     - 149.2 ps

The ``test_mode`` nets are not timed in any mode, since ``test_mode`` has no
input delay, and the ``pwr_ack`` branches are held by case analysis in every
mode. No net needed a hold or slew repair.

.. image:: xsp_top_eco.png
   :width: 100%
   :alt: The routed strip with the ECO's spares and nets marked in the south bands and beside the frame timer

``xsp_top_eco.png`` and ``xsp_top_eco_band3.png`` are drawn by
``flow/eco/metal/picture.tcl`` (``make eco-picture``) from the ECO's final
DEF, with the spares used and the changed nets marked. The second shows
band 3, where the ``test_mode`` branch runs west along the south channel.

.. image:: xsp_top_eco_band3.png
   :width: 60%
   :alt: Band 3 with the new test_mode branch and the two spares beside the isolation copy

A trial patch
-------------

The ECO stage was first run with a patch written by hand for band 0 alone,
whose OA21 took ``pwr_ack`` from the port's own net. That hung a wire of
271 um on the port net ahead of the acknowledge synchronizer, and the
``pwr_ack`` crossing bound (a ``set_max_delay`` into ``u_power.u_ack_sync``)
missed by 35.2 ps at SS in the flow's final report. The derived patch takes
``pwr_ack`` and ``test_mode`` from the nearest net of their buffer trees in
each band (0.6 to 2.5 um away for ``pwr_ack``), and the top's worst slack
stays at release 1.3's.

Sign-off's frozen check
-----------------------

The top's configuration takes the routed 1.3 top as its ``[frozen]`` start
and keeps the base layers, pins, pin order, outline and clock tree::

  PASS  frozen       5 of 5 items passed
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 31

The 31 rerouted nets are the 10 new ones, the 16 old nets that lost or
gained a pin, and the five clusters' tie nets, whose spares left them.
``equiv`` against the synthesis of the 1.4 RTL and ``rtl`` against the 1.4
RTL pass, with ``scan_en`` held at 0.

The new cases
-------------

Each case was run on release 1.3 and fails there. The RTL bench's
``frame_loss`` gives every cleared register a nonzero value to lose: a loss
in the sixth frame after ``FRAME_CYCLES`` holds the largest count of the
first four, and losses from two cycles before to three cycles after slice 3's
``busy`` falls, each with the first synchronizer stage taking the fall and,
forced, missing it. The run also checks that the loss acts at the third or
fourth edge. On the RTL of 1.3::

  ERROR frame timer: 3 clk_core edges after the fall, pending 0001, ..., frame_cycles 0b4d, sweep 0
  ERROR frame timer: loss 3 cycles after busy falls, FRAME_CYCLES after the next power-up:
        read of 0009 gave 00000b4d, expected 00000000

``make check-frame-loss`` runs the same losses on the final netlists, with
the slice outputs unknown from the fall of ``pwr_ack``. On the routed 1.3
top every loss fails::

  ERROR frame timer: 3 clk_core edges after the fall, pending x000, candidate, pair and largest
        0XXX0000000000000XXX00000000, frame_cycles 0b4d, sweep 0
  ERROR frame timer: loss a cycle before busy falls, FRAME_CYCLES after the next power-up:
        read of 0009 gave 0000xxxx, expected 00000000

``make check-test-clamps`` shifts through every chain of the final netlists
in test mode with the slice outputs unknown, through edges of ``test_mode``
and ``scan_en``, with the copies at 0 and at 1, and a capture, and samples
all 288 clamp outputs after every ``clk_core`` edge. With ``pwr_ack`` low
each must be 0, and with it high each must follow its slice in shift and its
copy in capture. On the routed 1.3 top it found 13,940 errors, all with
``pwr_ack`` low::

  ERROR slice 1: 72 clamp outputs wrong, u_clamp1.u_and_0 gives x from x, test_mode 1,
        scan_en 1, pwr_ack 0, copy 0

The bench run ``clamps`` does the same at RTL with the copies forced. The
power-down case, in ``power_cycle``, reads ``FRAME_CYCLES`` after a planned
power-down and power-up and must find the sweep's value. It passes on 1.3 as
well, since 1.3 already keeps it. ``power_cycle`` now ends with two sweeps in
test mode with the slices on, checked against the model, so that sign-off's
bench, which has no probes, sees the clamps open in test mode with
``pwr_ack`` high. It killed a survivor of the top's mutant draw, the
``pwr_ack`` term of ``u_iso0`` stuck at 0. ``check-frame-loss-test`` and
``check-test-clamps-test`` run both checks on the rebuilt 1.3 top and pass
only if they fail there.

``make check-iso-mutants`` runs the RTL bench on 25 mutants, 12 of them new:
the loss dropped from each of the timer's five cleared groups, the loss
tied to 0 or taken from the sequencer's off state, and the enable gate with
its ``pwr_ack`` or ``~test_mode`` term dropped, its AND made an OR, its OR
an AND, and the gate left out. Every mutant is killed. The mutant that drops
``pwr_ack`` from ``test_open`` is equivalent at the clamps in 1.4, because
the new gate closes them anyway, so the bench checks ``test_open`` itself at
RTL.

The release run
---------------

One ``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of
commit ``e41b5df`` with ``build/`` an empty folder, in 83 minutes. It built
the slice and the top's full flow from the 1.4 RTL, rebuilt release 1.3 from
its commit and matched its digests, ran the ECO on that top, checked that the
slice's GDS is release 1.3's, and ran the sign-off command at both levels and
the project's own scripts::

  PASS release 1.3 rebuilt: both GDS equal the released ones
  PASS the slice's GDS equals release 1.3's
  SIGNOFF PASS xsp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS xsp_top: 31 passed; not applicable: antenna, rebuilt, faults
  33 passed, 0 failed
  3 passed, 0 failed

The ECO's GDS equals that of the development build that the pictures here
come from. The four survivors of the mutant draws are those of release 1.3:
a lost reset of ``u_load.accepted`` and a stuck ``~busy`` in ``start_now``
in the slice's, a stuck ``frame_first`` in a slice's overrun logic and the
inverted load condition of ``u_reg_core.wdata_q`` in the top's.
``runs/signoff_xsp_slice.txt`` and ``runs/signoff_xsp_top.txt`` hold the
output. ``make handoff`` on that build wrote every view from the 1.4
databases and passed every check in 107 s, among them the clamp check with
each enable on its band's OA21, and the pin order page it wrote equals
``doc/pin_order.rst``::

  PASS u_slice3: enable net \u_clamp3.enable driven by spare_band3_11
  580 passed, 0 failed

``make release-1.0``, ``release-1.1`` and ``release-1.2`` were not run this
time. Their targets are unchanged.

The same run was repeated on a clean clone of ``05cdc09``, whose commits
after ``e41b5df`` change only the record, with version 1.6d of the sign-off
command and ``build/`` an empty folder, in 93 minutes beside a CI run. Both
levels said SIGNOFF PASS with the same figures as above, every own script
passed (33 of 33), release 1.3 matched its digests, and the ECO's GDS had the
same digest without dates (``4db82f42``). That clone had no locked limits
beside it, so sign-off's ``lock`` check had nothing to compare and read
N/A; ``signoff lock`` in the working checkout passed::

  SIGNOFF PASS xsp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS xsp_top: 30 passed; not applicable: lock, antenna, rebuilt, faults
  LOCK PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Slice setup at SS, hold at FF (sign-off)
     - +35.3 ps, +3.8 ps
     - +35.3 ps, +3.8 ps (the same layout)
   * - Top setup at SS, hold at FF (sign-off)
     - +43.7 ps, +13.7 ps
     - +43.7 ps, +13.7 ps
   * - Flat setup at SS, hold at FF, every mode
     - +28.0 ps, +3.9 ps
     - +28.0 ps, +3.9 ps
   * - Timer clear, SS setup and FF hold in ``func``
     - +160.2 ps, +90.2 ps
     - +88.0 ps, +115.8 ps
   * - Enables of bands 0 to 3, SS setup in ``func``
     - +157.3, +133.9, +105.9, +169.8 ps
     - +143.2, +116.5, +85.4, +152.5 ps
   * - Enables of bands 0 to 3, FF hold in ``func``
     - +93.0, +93.3, +117.6, +62.8 ps
     - +101.0, +87.2, +130.4, +70.8 ps
   * - Power at the workload (TT)
     - 25.71 mW a slice, 119.85 mW in all
     - 25.71 mW a slice, 119.85 mW in all
   * - Top IR drop ``VDD``, ``VDD_SW``, ``VSS``
     - 0.53%, 1.28%, 1.22%
     - 0.53%, 1.28%, 1.22%
   * - Both levels at 1.25 times peak, ``VDD``, ``VDD_SW``, ``VSS``
     - 0.66%, 1.99%, 1.86%
     - 0.66%, 1.99%, 1.86%
   * - ``clk_core`` at SS, register mean and skew
     - 467.0 ps, 35.0 ps
     - 467.0 ps, 35.0 ps
   * - ``clk_core`` at FF, register mean and skew
     - 270.4 ps, 35.5 ps
     - 270.4 ps, 35.5 ps
   * - Cells added, removed, resized, moved; nets rerouted (``frozen``)
     - (full flow)
     - 0, 0, 0, 0; 31
   * - Synthesized cells of the top
     - 17,206
     - 17,163 (the 1.4 RTL, which ``equiv`` compares with)
   * - Spare cells of the top, used
     - 442, none
     - 442, 10

The 1.3 figures of the timer and the enables are from ``make metal`` on the
routed 1.3 database, and the 1.4 ones from the ECO's timing report, both
extracted. The top's worst paths are not near the patch, so its slack,
power, drop and clock tree are release 1.3's.

What was not run
----------------

- The direct control proof ended without an answer, as above.
- The clamp cases are samples of a simulation without delays, so a glitch on
  an enable path cannot be seen. The form of the enable (J3) has no path
  that takes ``test_mode`` in both polarities with ``pwr_ack`` low.
- The forced miss of the first synchronizer stage stands in for a real
  setup violation there.
- The losses around a ``busy`` fall are placed from the processing time
  measured in the first frames (2,919 cycles), and only slice 3's fall and
  slice 0's pending register are exercised.
- DRC was sampled, as in every release.
