Release 1.3
===========

Release 1.3 adds spare-cell clusters to both levels with the function of
release 1.2, so that release 1.4 can make its two known fixes on them as a
metal-only ECO. The RTL is release 1.2's: ``git diff 9a4a7d8 491770e --
rtl`` is empty. Both levels are laid out again by the full flow, the top's
pins are placed from the pin order page of release 1.2, and the top's power
grid gains M7 stubs in the channels. The run also found that release 1.2's
top left 77 flops off its scan chains, which 1.3 scans.

The spare mix
-------------

Both release 1.4 fixes were written in a scratch copy of the RTL, never
landed, and synthesized the project's way. The unchanged RTL gave a netlist
equal to release 1.2's synthesized netlist, but each fix moved logic far from
it (1,279 and 578 cell-count changes over some hundred masters), so each
patch was derived against the routed 1.2 netlist instead. Each patch was
applied to a text copy of that netlist and proved equivalent to its fixed RTL
by the equivalence checker, with ``scan_en`` held at 0.

.. list-table::
   :header-rows: 1

   * - Fix
     - New gates
     - Rewired pins
     - Where
   * - Frame timer cleared on the loss pulse (I2)
     - one AND2 of ``~start`` and ``~loss``, both of which the netlist
       already carries
     - 19: three direct loads of ``~start``, and 16 timer pins that repair
       had put on copies of the clear shared with the dealer and the
       register block
     - beside the frame timer, in the top region
   * - Clamp enable ``(~iso_copy[n] | shift) & (pwr_ack | ~test_mode)``
       (I3)
     - per band an INV of ``test_mode``, an OR2 with ``pwr_ack`` and an
       OA21 of the copy's QN, the shift net and the OR2
     - per band the old enable gate's output, left open; the OA21 drives
       the existing ``u_clampN.enable``
     - in each south band, beside the copy and its enable gate

The copy's QN already gives ``~iso_copy`` and a ``test_mode & scan_en`` net
runs through every band, but no net carries ``~test_mode``, so the inverter
is needed. The clear reaches 132 timer flops in five groups, and rewiring
only the direct loads of ``start`` would leave 51 of them on the old
function. The mix (the plan's *Spare cells*) holds each patch in one
cluster with a spare OR2, OA21 and inverter left over. The timer's paths have
at least 132 ps at SS, and the enable paths 114.5 ps in the worst band, where
an RVT OA21 in place of the LVT enable gate costs about 30 ps, so one OA21 of
each cluster is LVT.

Two findings stand for release 1.4. Band 3 has no ``test_mode`` wire, since
slice 3 takes ``test_mode`` at its north pin, so its patch needs a new wire
of about 100 um. And the timer's ``count_q`` has no start clear in the RTL,
so the patch above leaves it uncleared by a loss. It is not read after the
loss clears ``pending_q``, and clearing it too would take four more gates and
about 64 rewired pins.

Clusters in the flow
--------------------

``flow/spares/clusters.tcl`` runs in the hook after the first global
placement, ahead of the scan stitch. It builds one cluster at the centroid of
each control unit, found by instance name, then spreads more clusters until
every row lies within the level's reach less 3 um. The spread takes the
uncovered point that the fewest candidate places reach and the candidate
that covers most of the rest, and then drops clusters that others make
redundant. Each spare goes on the free site nearest its cluster's place and
is set FIRM, and every spare but the flop is do-not-touch. Each isolation
copy of the top is fixed where the first placement put it before its band's
cluster is built.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Share of placed cells
     - Worst distance to a cluster
   * - Slice
     - sequencer, status, load, readback, accumulate, and 5 spread
     - 170
     - 1.02% of 16,682
     - 37.19 um (limit 40)
   * - Top
     - power, register core, register host (``clk_reg``), frame timer,
       dump, dealer, twiddle loader, conditioning, CORDIC, bands 0 to 3,
       and 13 spread
     - 442
     - 1.59% of 27,712
     - 57.35 um (limit 60)

Every cluster holds one each of ``INVx1``, ``INVx2``, ``BUFx2``, ``BUFx4``,
``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``AO21x1``, ``XOR2x1``, ``AO22x1``,
``TIEHIx1``, ``SDFHx1`` and the tie ``TIELOx1``, two ``OR2x2`` and two
``OA21x2``, one of them LVT. The first spread, which took the candidate
that covered most points, needed 15 clusters in the top and 6 in the slice,
several of them for slivers at the ends of the channels.

.. image:: xsp_top_spares.png
   :width: 100%
   :alt: The routed top with its 26 spare clusters in red, the flops in yellow, and the 60 um circle of each

.. image:: xsp_slice_spares.png
   :width: 60%
   :alt: The routed slice with its 10 spare clusters and the 40 um circle of each

Placement
---------

The first top placement with the clusters missed by 131 ps after its
repair, on the conditioning's weight multiplier. Global placement had left
reset paths to the far port registers 775 ps short, and the repair, judging
the target out of reach, took fewer steps. The same flow without spares met
with +21.9 ps, and with the reach margin at 4 um, without the spread or
without the flop in the mix it met with +5.5 to +57.3 ps, so the miss came
from the placer's sensitivity to small changes and not from the spares.
The committed spread gives +49.0 ps after the repair at placement. The
slice's placement, which has no setup repair, showed one RAM-to-RAM path at
-49.9 ps with ideal clocks, met after the clock tree (+15.8 ps).

Full scan in release 1.2
------------------------

The scan check of the first routed 1.3 top found 59 fewer scan flops than
release 1.2's chains although 26 spare flops had been added. The floorplan's
timing repair runs before the scan swap and without the dont-use list, so it
sizes some ``DFFHQNx1`` up to x2 or x3, and the swap took x1 alone. The
routed top of release 1.2 has 77 flops off every chain: 38 in the dump, 17 in
the conditioning, 10 in the CORDIC, 9 in the port registers, 2 in the
capture and 1 in the window port. Release 1.0's top has none. The scan check
counted only scan flops, so it passed. The swap now takes every drive of
``DFFHQN``, and the scan check fails on any flop that is neither a scan flop
nor a reset synchronizer stage::

  FAIL plain flop \u_capture.hold_pending_q$_SDFF_PP0_ (DFFHQNx1_ASAP7_75t_R)
  0 passed, 1 failed
  PASS full scan: every flop of build/xsp_top/6_final.v is a scan flop or a reset synchronizer stage

The first line is from the 1.3 top before the fix. The top's chains now hold
1,416, 1,417, 1,417 and 90 flops, 4,340 in all with 26 spares, and every
chain shifts (``make check-scan``).

The top's worst VDD drop
------------------------

Release 1.2's worst ``VDD`` drop, 1.76% at a clock leaf buffer in the north
channel over ``u_slice0``, came from the grid. In a channel M7 is the only
layer between the M8 straps and the M6 straps and rows, and the top's M7
stood only in the gaps and the top region. The rows over ``u_slice0`` and
``u_slice3`` thus hung on the strap of the one gap beside them: the current
of the bump above the buffer ran 96 um east on M8, down at the gap and 96 um
back on two M6 straps and the followpins. The leaf buffers farthest from an
M7 strap over ``u_slice1`` and ``u_slice2`` dropped about half as much.

One M7 ``VDD`` and ``VSS`` pair centred on each slice, which the slices' own
grid cuts back to stubs in the two channels, joins those rows to the M8
straps and takes no M7 track over a slice. On the 1.2 layout, re-gridded and
solved by the sign-off's own drop analysis:

.. list-table::
   :header-rows: 1

   * - Grid
     - ``VDD``
     - ``VSS``
   * - release 1.2
     - 1.76%
     - 1.75%
   * - a pair over ``u_slice0`` and ``u_slice3`` only
     - 0.92%
     - 1.22%
   * - a pair centred on each slice (committed)
     - 0.44%
     - 1.22%
   * - four pairs on each slice
     - 0.38%
     - 1.22%
   * - vias from M5 to M8
     - 0.36%
     - 1.21%

Vias from M5 to M8 would stand at every crossing in the top region too and
block its M6 and M7 tracks. ``VSS`` is now bound by the slices' own pins.

The exceptions figure
---------------------

Sign-off's ``exceptions`` figure rose from 22 in release 1.1 to 23 in 1.2.
It counts each constraint line once over all modes, case analysis included.
The new line is ``set_case_analysis 1 [get_ports pwr_ack]`` in
``scan_shift.sdc``, added with the clamp enable of release 1.2, which opens
the clamps in shift only with ``pwr_ack`` high. It stops the paths from
``pwr_ack`` through the four copies' enables to 288 endpoints in shift (the
port registers, the status flops and ``scan_out[0]`` to ``scan_out[15]``).
Without it, shift fails hold at SS by 132.8 ps at ``u_port2.busy``. It states
what the test program does, which raises ``pwr_ack`` before it shifts, and its
reason is written above it. It stays. No path exception was added in 1.2 or
1.3.

The test controls' trees
------------------------

The top with the held copies (``4c309be``) failed sign-off's ``electrical``
check in every mode::

  fail slew/func/SS: 41 pins over; worst u_regs.freq1[30]$_SDFFE_PP0P_/SE 0.3539 ns (at most 0.32)

One ``BUFx2`` of the ``scan_en`` tree drove 40 scan enables of the register
block. It drove 17 after placement, and the timing repair after the clock
tree took a buffer level out, since case analysis holds ``scan_en`` at 0 and
no repair times the net. Earlier builds passed by the luck of the tree's
shape. The hook after the clock tree now frees ``scan_en`` and ``test_mode``,
runs ``repair_design``, holds them at 0 again and marks the buffers of both
trees do-not-touch (247 on ``scan_en``, 4 on ``test_mode``). A first try also
kept the trees' nets, and then nothing buffered the ``test_mode`` port net
after global route: 1.19 ns at the slice pins. With the buffers kept alone,
``electrical`` passes and the top's setup reads +43.7 ps.

The spare check
---------------

``make check-spares`` runs ``tests/spares/check_spares.py`` on the final
layout of each level. Its test edits the slice's final DEF three ways, each
of which must fail on a line that names the spare::

  FAIL sequencer mix: spare_sequencer_4 (NAND2x1_ASAP7_75t_R) is missing from the DEF
  FAIL status ties: spare_status_4 B is on no net, not on spare_status_tie_net
  FAIL load place: spare_load_4 is at (42660, 112590) FS, recorded at (42498, 112590) FS

On the final layouts it passes 61 items in the slice and 157 in the top.

The release run
---------------

One ``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of
commit ``491770e`` with ``build/`` an empty folder, in 51 minutes. It built
both levels by the full flow, then ran the sign-off command at both levels
and the project's own scripts::

  SIGNOFF PASS xsp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS xsp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  29 passed, 0 failed
  3 passed, 0 failed

Both GDS equal those of the development build that the pictures here come
from. ``make handoff`` on that build wrote every view from the 1.3 databases
and passed every check in 111 s, the clamp check last, and the pin order
page it wrote equals ``doc/pin_order.rst``::

  doc/pin_order.rst matches the routed DEF
  576 passed, 0 failed

``make release-1.2`` on the same clone exported ``9a4a7d8``, built both
levels with that commit's flow in ``build/release-1.2`` in 227 s, and
matched both GDS digests of release 1.2::

  PASS release 1.2 rebuilt: both GDS equal the released ones

``make release-1.0`` and ``make release-1.1`` were not run this time; their
targets are unchanged.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Slice setup at SS, hold at FF (sign-off)
     - +28.0 ps, +7.5 ps
     - +35.3 ps, +3.8 ps (a spare flop's chain link into
       ``u_operand.w[22]``)
   * - Top setup at SS, hold at FF (sign-off)
     - +25.0 ps (the ``pwr_ack`` crossing bound), +12.3 ps
     - +43.7 ps, +13.7 ps
   * - Flat setup at SS, hold at FF, every mode
     - +20.2 ps, +8.8 ps
     - +28.0 ps, +3.9 ps
   * - Power at the workload (TT)
     - 25.77 mW a slice, 120.01 mW in all
     - 25.71 mW a slice, 119.85 mW in all
   * - Top IR drop ``VDD``, ``VSS``, ``VDD_SW``
     - 1.76%, 1.75%, 1.28%
     - 0.53%, 1.22%, 1.28%
   * - Slice IR drop ``VDD``, ``VSS``
     - 0.27%, 0.27%
     - 0.31%, 0.26%
   * - Both levels at 1.25 times peak, ``VDD``, ``VDD_SW``, ``VSS``
     - 2.20%, 1.94%, 2.53%
     - 0.66%, 1.99%, 1.86%
   * - Placed cells, taps, decap and fill aside: slice, top
     - 16,452, 27,639
     - 16,682, 27,712
   * - Synthesized cells: slice, top
     - 14,186, 17,200
     - 14,186, 17,206
   * - Spare cells: slice, top
     - none
     - 170 (1.02%), 442 (1.59%)
   * - Slice utilization, spares counted
     - 54.7% routed
     - 54.1% placed, 54.8% routed
   * - Top scan flops, on chains and plain
     - 4,237 and 77
     - 4,340 (26 spares) and none
   * - ``clk_core`` at SS, register mean and skew
     - 554.2 ps, 57.9 ps
     - 467.0 ps, 35.0 ps
   * - ``clk_core`` at FF, register mean and skew
     - 324.7 ps, 36.8 ps
     - 270.4 ps, 35.5 ps

The slice's hold fell to +3.8 ps at FF on the chain link from the spare flop
``spare_spread1_15`` into ``u_operand.w[22]``, which flat timing reads as
+3.9 ps. The clock insertion figures come from the flow's final report
(``6_clock_tree.txt``); the tree builder's spread on one placement is about
110 ps (``runs/release_1_2.rst``), so the fall of 87 ps lies within it.

What was not run
----------------

- No ECO was placed or routed on the spares, so the band 3 wire and the
  patches' routing and timing are not known until release 1.4.
- The patch derivation read the slow corner in ``func`` only, and its
  equivalence proofs held ``scan_en`` at 0. One proof, of the unpatched
  netlist against the timer fix, ended without an answer after 2,250 s,
  which counts as no result.
- The check does not read do-not-touch flags, supply nets or routing. It
  counts a spare flop's clock inverters without checking their polarity, and
  it checks only the chain links on either side of a spare flop, which the
  scan shift covers for the whole chain.
- The grid variants other than the committed one were solved on the 1.2
  layout only.
