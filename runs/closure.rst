Closure of the review findings C1 to C6
=======================================

A reading of the routed design at commit ``7e1e7a6`` found six weaknesses.
Each has its fix and the test or run that shows it below.

C1. The top's core equalled its die
-----------------------------------

The outer M1 and M2 rails, centred on the row edges, and the M5 straps of the
top reached 9 to 23 nm past the north and south die edges. ``flow/top/die.tcl``
now starts the core one row (0.27 um) inside the die at both edges, with the
die unchanged at 828.792 x 137.970 um. The channels stay 9.99 um wide, and
each keeps 36 rows for the clamps and port registers, on the always-on
supply as before.

``flow/check_die.tcl`` reads a database and fails on any supply shape, signal
wire, instance or pin outside the die. It runs on both levels in ``make
check-die`` and in CI, and ``make check-die-test`` shrinks the outline by
5 nm, on which it must fail.

.. list-table::
   :header-rows: 1

   * - Layout
     - Shapes outside the die
   * - top at ``7e1e7a6``
     - 3,844 of 422,711 (rails and M5 straps)
   * - top after the inset (clean build of ``0b3f3a4``)
     - 0 of 431,365
   * - slice (unchanged)
     - 0 of 142,511

C2. Resets with an unclocked input delay, and the FF libraries' warnings
------------------------------------------------------------------------

``flow/constraints/xsp_top/ports.tcl`` gave both resets ``set_input_delay 0``
without a clock, which the timer flagged in every mode (STA-9736). Each reset
is now held to one ``clk_core`` period to the ``RESETN`` pins of its
synchronizer flops, and through the test bypass in scan mode, with no hold
check, because the resets are asynchronous to every clock. Reading the
constraints gives no warning in any mode at either level, and sign-off's
``sdc``, ``constrained``, ``exceptions`` and ``crossings`` pass before and
after, with the same 29,273 timed endpoints.

The FF warnings come from the kit's RVT SIMPLE library at FF alone, which is
a later revision than the SS and TT ones. It gives ``XOR2x1``, ``XOR2x2``,
``XOR2xp5``, ``XNOR2x1``, ``XNOR2x2`` and ``XNOR2xp5`` an unconditional
non-unate arc from A and from B to Y, and ``HAxp5`` one to SN, beside the
conditional arcs that all corners share. With SS read first, as in the flow's
two-corner sessions, the timer drops that extra arc at FF. No path goes
untimed: every RVT XOR and XNOR input pin in the routed netlists (1,244 in the
top, 1,042 in the slice) has a setup and a hold path at FF, and the timed
endpoints at FF alone equal those of the two-corner session. The dropped arc
is the faster one, so the flow reads hold at FF up to about 10 ps better than
sign-off on some paths, for example 114.08 against 104.29 ps at
``u_condition.u_weight_pm.partial_q[1][17]``. Sign-off reads the FF libraries
alone, keeps the arc and judges hold on it. The cells therefore stay in use.

C3. Two surviving mutants
-------------------------

Both survivors of the last whole runs got better tests. Neither the design
nor the draw changed.

The slice's overrun logic is part of the slice's own interface, so a slice
bench (``tests/slice/xsp_slice_tb.sv``, an extra bench of the slice's
sign-off, ``make test-slice-bench``) drives the slice's pins and checks them
against its own bit-exact expectation of the banks. Its runs load frames
faster than the slice can take them, at every completion time from three
cycles before to one after the end of processing, load slow frames around the
end of stage 1, saturate all four banks to exactly ``0x7FFFFFFF`` and
``0x80000000``, and reset the slice in a load and in processing. In the
slice's draw it catches the survivors in the accumulator's saturation
constant and in ``start_now``; the frame_first survivor of the top's draw is
caught by the slice bench's ``overrun`` run in a local mutant build, but the
top's draw runs only the top's bench, where no legal traffic overruns a
slice, so it stays a survivor there.

The bench found a case that the specification did not state: a frame with a
beat that arrives while stage 1 of the previous frame reads the input buffer
is dropped with ``sts_overrun``, even when its load completes after that frame
has ended. The interface now states the window (the first 264 cycles with
``sts_busy`` high), and run ``slow_load`` checks both sides of its end to the
cycle; with a window of 263 cycles it fails.

For the register port, the interface now states the capture edge of
``reg_we``, ``reg_addr`` and ``reg_wdata``. The top bench's ``host`` run
changes all three after the capture edge in six accesses and checks that the
captured values were used, and a monitor in every run holds ``reg_rdata`` to
the edge at which ``reg_ack`` rises. The core half's copy is loaded from the
clk_reg half's held copy, which does not change from one ``clk_reg`` cycle
before the request rises until done is seen, so the inverted load condition
of ``u_reg_core.wdata_q`` loads the same value in every cycle that the copy is
used. No port can show that mutant, and it stays a survivor of the top's draw.

C4. Positive saturation of a 32-bit product
-------------------------------------------

The branch is unreachable from any frame, and both coverage files exclude it
with the derivation as the reason: a product part lies between
-(2^31 - 2^15) and 2^31, only the real part reaches 2^31, at ``PROD_SHIFT`` 0
with all four parts at -32768, and no spectrum reaches -32768 - j32768 in a
bin where that would be needed. The same line text names the covered branch
of ``saturate16``, which the exclusion therefore takes out too, as its reason
says.

C5. An access released during ``rst_core_n``
--------------------------------------------

The interface now says that the clk_reg half withdraws a waiting access when
the core enters reset, starts none while it is in reset, and takes a request
still held afterwards as a new access; a request released during the reset is
never executed nor acknowledged. ``rtl/top/xsp_reg_host.sv`` does this
(commit ``9b843e5``). The reset runs of the top bench let a write go at the
capture edge, in the middle of a long reset and within a reset, and check no
acknowledge and every register at its reset value; they raise a read and a
write in the first ``clk_reg`` cycle after each reset and expect exactly one
acknowledge with the right data; and ``reset_min`` lets a write go at 36
offsets across a transfer, with both resets at their minimum length at every
offset. On the previous ``xsp_reg_host`` these runs fail: the released writes
executed after the reset.

C6. Margins
-----------

Every change above was carried through a rebuild of both levels from a clean
checkout, and the sign-off runs and the flat analysis were read at SS and FF
in every mode.

.. list-table::
   :header-rows: 1

   * - Margin
     - Before (``00fe87b``)
     - After (``c58ea79``)
   * - Slice setup at SS, hold at FF
     - +28.0 ps, +7.5 ps
     - +28.0 ps, +7.5 ps (the slice is unchanged)
   * - Top setup at SS, hold at FF
     - +43.4 ps, +12.7 ps
     - +11.1 ps, +10.9 ps
   * - Flat setup at SS, hold at FF
     - +23.6 ps, +8.8 ps
     - +9.2 ps, +8.7 ps

All stay positive, but the top's setup margin fell. Its worst path is now
the bound on ``pwr_ack`` into its ``clk_core`` synchronizer (2.0 ns of port
budget plus one period), which carries 34 hold buffers: ``pwr_ack`` is timed
on ``clk_reg`` and keeps its hold check into the synchronizer, so the hold
repair delays it by the ``clk_core`` insertion delay. The rebuilt top's tree
came out 86 ps longer at SS (register mean 591 against 505 ps, slice pins 348
against 264 ps), after the top was resynthesized with the register port
change and placed on the inset core, and the hold delay grew with it. The
bound still holds by 11.1 ps. The worst ``clk_core`` path at SS keeps
24.3 ps, from a readback output of ``u_slice3`` to
``u_port3.readback_data[58]``.
