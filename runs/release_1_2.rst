Release 1.2
===========

Release 1.2 keeps the isolation that the RTL draws: each of the 288 slice
outputs drives its own clamp and nothing else, and each slice has its own
copy of the isolation register and its own enable. The top is laid out
again by the full flow from the new RTL. The slice is release 1.0's, and
its GDS digest is checked in every build.

Cause
-----

The hand-off's clamp check failed on releases 1.0 and 1.1: 146 of the 288
clamps were merged into other gates and 93 slice outputs reached their clamp
through buffers. Synthesis kept every clamp, and so did the floorplan. Each
repair step of the 1.0 flow was replayed from the database saved before its
stage, and each replay gave the saved database to the byte
(``tests/iso/trace_clamps.sh``, which writes
``runs/release_1_2_clamp_trace.csv`` with the step that lost each output).
An output counts as intact when its only load is its clamp's A pin.

.. list-table::
   :header-rows: 1

   * - Stage, step
     - Clamps
     - Intact
     - Lost at the step
   * - Synthesis, floorplan, first placement
     - 288
     - 288
     -
   * - Global placement, timing-driven repair inside it
     - 288 (10 resized)
     - 252
     - 36 buffered (``rebuffer*``)
   * - Placement, ``repair_design``
     - 288
     - 252
     -
   * - Placement, ``repair_timing -setup``
     - 142
     - 121
     - 130 merged, 1 buffered; 16 more of the buffered ones merged
   * - Clock tree, its repairs
     - 142
     - 121
     -
   * - Global route, ``repair_design``
     - 142
     - 74
     - 47 buffered (``load_slew*``, ``wire*``)
   * - Global route, ``repair_timing`` (hold)
     - 142
     - 49
     - 25 buffered (``hold*``)
   * - Detailed route, final
     - 142
     - 49
     -

The setup repair rebuilt the readback logic of the port registers and took
134 clamps into AO32 gates, 8 status clamps into AND3 gates and 4 into new
AND2 gates behind a buffer. The 47 buffers of the repair after global route
went on nets whose slew and capacitance were within their limits (80 to
198 ps, 1 to 84 um), where the layout tool buffers nets into or over
hardened blocks. None of these steps is told that a clamp and its input net
are the isolation of a power domain.

Fix
---

The floorplan now places each clamp in the row nearest its slice, under the
slice pin that it takes, and marks the clamp and its input net do-not-touch
(``flow/top/clamps.tcl``, after the taps). Every repair step then leaves
them as drawn, and hold fixing on a path out of a slice goes after the
clamp. Port buffering refuses a do-not-touch driver, so the 16 clamps that
drive a ``scan_out`` port get a buffer from the same script. Synthesis
already kept the clamps with ``set_dont_touch`` in its script.

The RTL gives each slice a copy of the sequencer's isolation register
(``u_iso0`` to ``u_iso3``), each taking the sequencer's next state, and one
enable per slice, ``~iso_copy[n] | (test_mode & scan_en & pwr_ack)``. The
floorplan puts each copy in its slice's south band, where the placer set
each at the end of the band nearest the top region.

With the fix every output is intact after every stage of the new flow:

.. list-table::
   :header-rows: 1

   * - Stage
     - Clamps
     - Intact
   * - ``1_synth``, ``2_floorplan``, ``3_3_place_gp``, ``3_4_place_resized``,
       ``3_place``, ``4_cts``, ``5_1_grt``, ``6_final``
     - 288 ``AND2x2_ASAP7_75t_R`` at each
     - 288 at each

The release run
---------------

One ``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of
commit ``9a4a7d8`` with ``build/`` an empty folder, in 69 minutes. It built
the slice, whose GDS equals release 1.0's, and the top by the full flow, then
ran the sign-off command at both levels and the project's own scripts::

  SIGNOFF PASS xsp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS xsp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  27 passed, 0 failed
  3 passed, 0 failed

The own scripts include the clamp check, the unknown-propagation check and
the mid-dump loss, each with its bad-input test, and the 13 isolation
mutants, all killed. ``make handoff`` on that build first failed on the pin
order: the IO placer set the pins again on the new placement, so their order
along both edges changed and ``doc/pin_order.rst`` differed from the routed
DEF. ``make pin-order`` refreshed the page, and ``make handoff`` then wrote
every view and passed every check, the clamp check last::

  PASS power intent read and written back, every name found in xsp_top
  576 passed, 0 failed

The checks, failing on 1.1 and passing on 1.2
---------------------------------------------

Both checks ran once on the final netlist of release 1.1, from ``make
release-1.0`` and the ECO as they stood (``runs/release_1_2_checks_on_1_1.txt``
holds their first failing lines and summaries)::

  FAIL u_slice0 rb_data[1]: net \u_clamp0.rb_data[1] reaches no clamp and drives remap4249 A3 (AO32x1_ASAP7_75t_R) through the buffers rebuffer1880 (BUFx3_ASAP7_75t_R), load_slew6165 (BUFx2_ASAP7_75t_R), and \u_clamp0.u_and_2 is missing
  98 passed, 336 failed
  FAIL hold10916 A (BUFx2_ASAP7_75t_R): net \u_clamp2.rb_data[23], the output rb_data[23] of u_slice2 unknown at 43000 of 43000 sample points with the slice outputs unknown, known with them at 0, first at 2807.500 ns
  67721 passed, 571 failed

The 571 pins of the unknown-propagation check are 331 buffer inputs, 93
clamp A pins behind buffers and 147 pins of merged gates (134 AO32, 8 AND3
and 5 AND2 under new names). On the 1.2 final netlist both pass::

  576 passed, 0 failed
  288 clamp data pins unknown with the slice outputs unknown and known with them at 0, as expected
  65537 passed, 0 failed

``tests/iso/make_bad_netlist.py`` makes the bad input from the 1.2 netlist in
every run of the checks' own tests: ``bad_buffer`` before the first clamp of
``u_slice1``, and ``bad_merged``, an AO21 in place of the first clamp of
``u_slice2`` that drives a buffer alone and that buffer. Both checks fail on
it, on lines that name both cells. The mid-dump loss
(``make check-dump-loss``) loses ``pwr_ack`` 556 cycles into the second
sweep's dump with the slice outputs unknown from the fall: the dump aborts,
``SNAP_VALID`` reads 0 and ``PWR_LOST`` 1, all 16 registers of the map and the
898 control flops with a synchronous reset are known from the 17th edge after
the loss, and the next power-up and eight-frame sweep match the model. Its
test, the same flops checked from the loss on, fails on the port registers
that take the unclamped ``sts_`` outputs in the three edges before isolation.

Cells added
-----------

The RTL adds the four copies (``u_iso0.iso_q`` to ``u_iso3.iso_q``, one scan
flop each) and the enable gate of each slice (an AO21 of the copy's QN and
``pwr_ack`` with ``test_mode & scan_en``), and the floorplan 16 ``BUFx4``
after the clamps that drive ``scan_out`` ports. Synthesis gives 17,200 cells
where 1.1's gave 17,887. The difference lies in the adders, which the
synthesis mapped to more LVT full adders and majority gates, and not in the
isolation.

Timing at placement and after routing
-------------------------------------

At placement (slow corner, ideal clocks, ``func``), the worst path through a
clamp's A pin had +149.6 ps, to a ``scan_out`` port, and the worst through
an enable +119.9 ps. The copies' D pins, at the end of the long wire from
the sequencer, had +141.9 ps. After routing, with the flow's extraction, the
slice outputs reach the port registers with +117.0 ps
(``u_slice3/rb_valid`` into ``u_port3.readback_data[59]``), the enables reach
them with +114.5 ps and the copies' D pins have +184.4 ps. Hold buffers on
these paths sit after the clamp. No timing exception was added.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Slice setup, hold (sign-off)
     - +28.0 ps, +7.5 ps
     - unchanged, same GDS
   * - Top setup at SS, hold at FF (sign-off)
     - +14.8 ps, +11.6 ps
     - +25.0 ps (the ``pwr_ack`` crossing bound), +12.3 ps
   * - Flat setup at SS, hold at FF, every mode
     - +8.7 ps, +8.8 ps
     - +20.2 ps, +8.8 ps
   * - Power at the workload (TT)
     - 120.06 mW
     - 120.01 mW
   * - Top IR drop ``VDD``, ``VSS``, ``VDD_SW``
     - 1.58%, 1.56%, 1.28%
     - 1.76%, 1.75%, 1.28%
   * - Top cells placed, synthesized
     - 28,825, 17,887
     - 27,639, 17,200
   * - ``clk_core`` insertion at SS, mean and skew of the registers
     - 509.5 ps, 67.0 ps
     - 554.2 ps, 57.9 ps
   * - ``clk_core`` insertion at FF, mean and skew
     - 281.2 ps, 69.0 ps
     - 324.7 ps, 36.8 ps
   * - Clamps intact, of 288
     - 49
     - 288

The insertion delay rose 9% at SS and 15% at FF. The tree builder sets every
register's latency from the slices' clock pins, and in 1.2 it built a trunk
to those pins from a root buffer 17 um from the port and two BUFx24 222 um
apart, where 1.0's tree had an inverter at the port and one BUFx24 30 um
away. The trunk reaches the slice pins 50 ps later, and the registers follow.
Nothing in the change placed that trunk. Rebuilding the tree in memory on
each placement with one register taken out at a time gave register means of
522 to 636 ps on 1.0's placement and 515 to 626 ps on 1.2's (20 runs each,
medians 551 and 570 ps), so the figure lies within the builder's spread;
taking out the four copies, or freeing the clamps, moved it no more than
taking out any four other flops. The fast skew fell because 1.2's tree has
no long arm like the one of 1.0 that fed the north band of ``u_slice2`` and
two snapshot RAMs 28 ps after the rest.

The top's ``VDD`` and ``VSS`` drops rose 11 to 12%, at the same power. In
both releases the worst point is a clock leaf buffer in the north channel over
``u_slice0``, in the rows farthest from an M7 strap (``clkbuf_leaf_116`` at
67.7 um in 1.1, ``clkbuf_leaf_150`` at 58.8 um in 1.2), so the rise follows
where the new tree put its leaf buffers; it was not traced further. The
combined drop at 1.25 times peak is 2.20% on ``VDD``, 1.94% on ``VDD_SW`` and
2.53% on ``VSS``, against 1.97%, 1.94% and 2.29% in 1.1, within the 3% limit
(``make check-ir``).

.. image:: xsp_top_band.png
   :width: 100%
   :alt: The south band under u_slice1 near its east end: the clamps in the row next to the slice, one under each output pin, and the isolation copy a few rows below

The picture shows 40 um of the south band under ``u_slice1`` around its
isolation copy (``make top-band-picture``): the clamps are marked in the row
next to the slice, one under each output pin, and the copy a few rows below.
Signal wires are left out.

Release 1.1, rebuilt
--------------------

``make release-1.1`` ran once on the clean clone of ``9a4a7d8`` after the
release run, in 4.7 minutes. It exported commit ``466e18a`` and built release
1.0 in ``build/release-1.0`` (both GDS equal the released ones), exported
commit ``738c24d`` into ``build/release-1.1`` with that release 1.0 linked in,
checked that the ECO's scripts there equal ``flow/eco``, and ran that
commit's ``make eco``: the slice from scratch, the top's synthesis of the 1.1
RTL and the ECO. Both GDS equal release 1.1's, with the dates zeroed::

  db93b2dda9797484fcd0b2bbb922b43db48a8e36d2ec96dfeeb738eb9ae25a79  xsp_slice/6_final.gds
  508c17bd18e43b49d74e4c0f871e097362c0813b5b4ee56da672df31f0a97310  xsp_top_eco/6_final.gds
  PASS release 1.1 rebuilt: both GDS equal the released ones

It runs outside ``make signoff``, which builds only release 1.2.

What was not run
----------------

- The unknown-propagation check samples the top's nets just before each
  ``clk_core`` edge while ``VDD_SW`` is off. A glitch between edges is not
  seen, and 37,151 input pins that are unknown in both runs (registers
  without a reset, RAM read data without chip enable) are not judged.
- The mid-dump loss is one case, at one cycle of one dump, with no frame
  pending. A loss at the end of a dump or of a frame can still latch values
  taken in the window into ``SNAP_FLAGS`` or ``FRAME_CYCLES``, which the
  integration notes tell the host to disregard after ``PWR_LOST``.
- The testbench's checks of the copies and the enables need the top's
  inside, so they are built only for RTL runs. The sign-off command's bench,
  gate simulations and mutants run without them, and the 13 mutants of
  ``tests/top/iso_mutants.sh`` are the project's own.
- The scan shift simulation runs with ``pwr_ack`` high, as the test program
  must. With ``pwr_ack`` low the enables follow the copies, which then hold
  chain data, and no check covers a shift with the slices off.
- DRC was sampled as the sign-off command samples it, and the RAMs are
  empty black boxes in the GDS.
