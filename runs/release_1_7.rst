Release 1.7
===========

Release 1.7 mends three faults of the top's RTL, in units that both grades of
``xsp_top`` and the derivative ``xsp_duo`` share, and lays out all three tops
anew. The slices are unchanged: their GDS digests are release 1.5's
(``6a98ace4`` and ``b7b863a6``). It also narrows a coverage exclusion of the
slice's butterfly.

The faults
----------

A fall of ``pwr_ack`` at a power-down's release edge
  The loss window of the power sequencer ended at ``DOWN_STOP``. A fall of
  ``pwr_ack`` whose synchronized value arrived at the edge that enters
  ``DOWN_RELEASE`` was neither a loss nor the end of the handshake: the
  request register stayed high with ``pwr_ack`` low, ``PWR_BUSY`` stayed set
  and the sequencer waited for a release that needs the request low.
  ``DOWN_RELEASE`` now counts as powered while the request register is high,
  so such a fall is a loss.

A core reset near a ``clk_reg`` edge, and the window's word 0
  Each reset synchronizer asserted its output at once, asynchronously to its
  clock, and every register behind it takes that output as a synchronous
  reset, by paths of different delay. At one edge some flops could take the
  reset and others not. Where the state outlives the reset this stayed
  wrong: the register port's host half (``ACK`` without ``reg_ack``, an
  answer during the reset, torn read data) and the window RAM's pins (a host
  write into word 0).

The mend
--------

The first mend (``f03a13b``) took the pin off the second flop's asynchronous
reset. It passed the bench, but two things failed it:

- At power-on the second flop held any value until the first edge, so the
  power request register, which no reset clears, could act once on the
  power-on state before the reset took hold. The ``power_on`` run failed::

    ERROR pwr_req fell before pwr_ack rose
    ERROR power-on: pwr_ack never rose

- A hold output taken from the first flop for that register (``acd0421``)
  failed sign-off's crossing check, which allows a reset synchronizer's first
  stage to feed its second stage alone::

    fail reset/rst_core_n: rst_core_n to u_rst_core_sync.u_stage1: stage 1 of
    2 (u_rst_core_sync.u_stage1) must feed one flip-flop of its own clock and
    nothing else, and feeds u_power.request_q, u_rst_core_sync.u_stage2

  Its OR gate also needed a cell model beyond the locked ones.

Each synchronizer is now the standard two-flop chain, both flops reset at
once by the pin and released after two edges, and a third flop without a
reset takes the chain's state at every edge and drives the output
(``21ca895``). The logic is reset from the second edge after the pin falls,
as with the first mend, and released at the third edge after it rises, one
edge later than before. The power request register alone takes the chain's
own state, which rises at once, also at power-on, and falls one edge before
the output, so the register still falls at the third edge after
``rst_core_n`` rises.

Tests and proofs
----------------

- The ``pwr_loss`` run sweeps a fall of ``pwr_ack`` across a power-down, one
  ``clk_core`` edge at a time, each from a fresh power-up: 23 falls (12
  losses) at 1.0 ns and 25 (14) at 0.909 ns. On the sequencer before its
  mend the fall taken two edges after the command fails::

    ERROR power-down with pwr_ack dropped at edge 11: pwr_req 1 4 clk_reg cycles after pwr_ack fell
    ERROR power-down with pwr_ack dropped at edge 11: pwr_ack fell before the request register, but STATUS 00000010 has no PWR_LOST

- ``make check-reset-edges`` walks each top's netlist in functional mode from
  both reset pins, through logic and the reset arcs of flops, with the
  constants of ``test_mode`` and ``scan_en`` carried through the cells'
  Liberty functions. A pin may reach the two stages of its own
  synchronizers, through them only the third flop's D pin and, by the hold
  output, one lone flop; every consumer of a synchronizer must be on its
  clock. This proves that every flop of the host half and of the window's
  pins sees one reset value at each edge. Its bad copies fail::

    FAIL u_rst_core_sync: its output \u_rst_core_sync.u_bypass_select Y follows B2 from \u_rst_core_sync.u_stage2 QN in functional mode, not the edge flop \u_rst_core_sync.edge_q$_DFF_P_ alone
    FAIL u_rst_core_reg_sync: end \u_reg_host.reg_ack$_SDFFE_PP0P_ D (SDFHx1_ASAP7_75t_R) is on clk_core, not clk_reg
    FAIL rst_core_n: hold output of u_rst_core_sync reaches 2 flops, where only one may take it

- Two checks of ``reset_min`` expected the core reset one ``clk_reg`` edge
  earlier: ``reg_ack`` may now rise at the first ``clk_reg`` edge after
  ``rst_core_n`` falls, and a write acknowledged there was executed before the
  reset. ``power_on`` passes from 16 random power-on states.

Coverage
--------

The exclusion of the 32-bit product saturation matched the text ``end else
if (value[34]) begin``, which stands in both ``saturate16`` and
``saturate32``, and sign-off compares the text of a line alone, so it hid the
16-bit saturation too. ``saturate32``'s branch now carries the block label
``wide_negative``, which the three coverage files name; the elaborated design
is unchanged and the slice's GDS digests stay. On scratch runs with the
exclusion removed, ``uncovered.txt`` listed line 84 alone, and with the new
text coverage reached 100% of lines and branches in all three designs.
Coverage of ``saturate16`` shows only that its lines run, also on product
values whose narrow result is unused; the ``saturate`` run's ``fullscale``
case drives 549 butterfly output parts above 32,767 and 550 below -32,768 in
the reference model, and a model that wrapped instead would differ in 896
and 768 snapshot words.

The layouts
-----------

The 1.0 GHz grade's top is now a layout of its own from its RTL, as the
1.1 GHz grade's and the derivative's are, instead of release 1.4's metal-only
ECO of the 1.3 top. Sign-off's ``frozen`` holds it to the released pins, pin
order and outline, rebuilt from the 1.3 commit, and the 1.1 GHz grade's top
to it. Every top's tree is built to 50 ps and its clock pins are held to
60 ps at SS as well as TT and FF; the 1.0 GHz grade's worst pin is now
52.7 ps at SS, where release 1.4's frozen tree reached 64.4 ps.

The 1.1 GHz grade's first new top (``21ca895``) missed setup after detailed
routing, by 14.5 ps in the layout's own timing and 9.5 ps in sign-off, on
four endpoints from ``u_regs.a_nom0`` through the nominal-amplitude adder
into ``u_condition.am1_q``::

    fail setup/func/SS: -0.009485 ns (at least 0), u_regs.a_nom0[1]$_SDFFE_PP0P_/QN to u_condition.am1_q[12]$_DFF_P_/D; 4 of 9758 endpoints miss

The adder's cells were SLVT already. Three hold buffers of about 29 ps each
at SS sat at the capture flop's D pin, where the hold slack at FF was
+97.9 ps: repair had padded the endpoint for a short path before the tree and
the wires were final. The grade's finish stage now extracts the routed wires
and swaps the cells of the paths under the 20 ps margin to SLVT, hold buffers
included, keeping every footprint so that no wire moves, and takes back a
swap that leaves a hold path under the repair's 15 ps margin (``eec0fa8``).
It swapped 35 cells and took one back.

.. list-table::
   :header-rows: 1

   * - Top
     - Setup at SS
     - Hold at FF
     - Clock pins at SS
     - Cells, synthesized / placed
     - Power
   * - 1.0 GHz grade
     - +40.5 ps
     - +10.0 ps
     - 52.7 ps
     - 17,102 / 27,956
     - 119.9 mW
   * - 1.1 GHz grade, before the routed swap
     - -9.5 ps
     - +12.7 ps
     - 51.5 ps
     - 17,002 / 27,938
     -
   * - 1.1 GHz grade
     - +27.7 ps
     - +12.7 ps
     - 51.5 ps
     - 17,002 / 27,938
     - 131.6 mW
   * - Derivative
     - +55.3 ps
     - +9.9 ps
     - 48.2 ps
     - 15,007 / 22,665
     - 67.6 mW

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of ``2177616``,
with an empty build folder and the three designs side by side on five cores
each, took 106.5 minutes. A first start of the same run was stopped after
47 minutes, when the main build's own sign-off was stopped and took the run's
driver with it; it had passed the slices' sign-off, and the run was started
again from scratch.

- SIGNOFF PASS with the release bars: ``xsp_slice`` (28 passed),
  ``xsp_top`` (30), ``xsp_slice_1100`` (29), ``xsp_top_1100`` (30) and
  ``xsp_duo`` (29).
- The project's own scripts: 39 of 39 on each design, the reset check and its three bad copies among them.
- GDS digests: slices ``6a98ace4`` and ``b7b863a6`` (release 1.5's), tops
  ``776be7ef`` (1.0 GHz), ``c5c6c43b`` (1.1 GHz) and ``7bb63042``
  (derivative). A build of the same commit in the working tree gave the same
  five digests.
- ``make handoff`` on that build passed every check of all three designs in
  503 s (580 clamp items in each grade, 290 in the derivative).
- ``make release-1.5`` rebuilt releases 1.4 and 1.5 from their commits and
  matched all four digests (404 s)::

    PASS release 1.4 rebuilt: both GDS equal the released ones
    PASS release 1.5 rebuilt: all four GDS equal the released ones
- CI: ``.ci/run`` on a clean clone of ``2177616`` with an empty ``HOME``
  passed 24 of 24 in 774 s, beside the release run.

Sign-off's mutant draws leave the survivors of release 1.6 (15 in the
slice's status logic and 94 as a control in the register core), which ``make
check-mutants`` answers. That script and ``make check-duo-mutants`` were not
run again for this release.

What was not run
----------------

- The mixed captures that the reset check rules out were not simulated with
  delays; the check proves on the netlists that they cannot occur.
- ``clk_reg`` slower than 4.0 ns was not simulated on the mended design; its
  bound of 7.0 ns is derived in the plan.
- DRC was sampled, as the command does.
