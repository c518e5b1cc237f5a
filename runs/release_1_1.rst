Release 1.1
===========

Release 1.1 changes one register of the power sequencer, as a functional
ECO of the routed 1.0 top. The slice and every other cell, pin and clock
tree cell of the top are release 1.0's.

Cause
-----

The power request register ``u_power.request_q`` is cleared by no reset,
and neither are the two flops of ``u_ack_sync`` that bring ``pwr_ack`` into
``clk_core``. At power-on, with ``rst_core_n`` low and both clocks running,
the register can come up 1 while a synchronizer flop comes up 1. In 1.0
the register then saw ``ack_seen & ~want`` at the first or second
``clk_core`` edge and fell, although ``pwr_ack`` never rose. If a ``clk_reg``
edge came first, the ``pwr_req`` synchronizer had taken the 1, so ``pwr_req``
was high for one ``clk_reg`` cycle and fell with ``pwr_ack`` low. The
testbench's handshake monitor judged ``pwr_req`` only from the first time it
was seen low, and the bench's ``clk_reg`` could not edge before the register
fell, so no run saw it.

The monitor now judges ``pwr_req`` from its first known value, and the run
``power_on`` starts every register at 1 with the first ``clk_reg`` edge at
0.37 ns, ahead of ``clk_core``'s at 0.5 ns. On the 1.0 RTL and on the 1.0
final netlists (``tests/power_on``, with the three flops forced to 1) it
fails, at ``880b27b`` and before any change of the RTL::

  [     10.370 ns] ERROR pwr_req fell before pwr_ack rose
  [   1942.370 ns] ERROR power-on: pwr_ack never rose, pwr_req 0

``reset_min`` from 340 random starts failed 21 times on 1.0, all with the
first line, in the ``clk_reg`` phases 0 to 5 of 17.

Fix
---

The register now changes only while the core reset is low, so it acts only
on an acknowledge synchronized after the reset began, and a request that
comes up high waits for ``pwr_ack``. Only ``rtl/top/xsp_power_seq.sv``
changed (``86e18b3``). A review of the fix, run in simulation over power-on,
each reset, a loss and ``test_mode``, found that a loss of ``pwr_ack``
during a core reset now leaves the request high after the reset, which
hung the testbench's controller model for good (finding G3 of the design
review). The integration notes now oblige the
controller to answer such a request, the model does, and ``pwr_loss``
covers four such cases. On 1.1 ``power_on`` passes::

  [     86.370 ns] power-on: pwr_req came up 1, first edges clk_reg 0.370 ns, clk_core 0.500 ns
  BENCH PASS

and so does ``make check-power-on`` on the ECO's final netlists.

The ECO
-------

``make release-1.0`` rebuilt commit ``466e18a`` from its own sources in
``build/release-1.0``, with its flow and thread counts, in about four
minutes. Both GDS equal the released ones, with the dates zeroed::

  db93b2dda9797484fcd0b2bbb922b43db48a8e36d2ec96dfeeb738eb9ae25a79  xsp_slice/6_final.gds
  9bb8b2dc2cee14ae95a7fb23fdef0fc84f32e44ac8578deba7c93a79028a34cd  xsp_top/6_final.gds

``make eco`` then ran its stages on the routed 1.0 top in about a minute.
``flow/eco/cone.py`` found the register's next-state cone, four gates in
the 1.0 synthesis and five in the new one, over six roots. It joined eight
inputs of the new cone to nets of the layout that already carry them within
16 um of the register, copied the rest, and proved the patched cone equal to
the new synthesis on all 64 values of its roots.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Change
   * - ``_32554_``, ``_32558_``
     - ``AO32x1_ASAP7_75t_R``
     - removed, 1.0 next state
   * - ``_32556_``
     - ``OA211x2_ASAP7_75t_R``
     - removed, 1.0 next state
   * - ``_32557_``
     - ``INVx1_ASAP7_75t_R``
     - removed, 1.0 next state
   * - ``eco_req_cell_1`` to ``_7``
     - ``OAI21x1``, ``OA331x1``, ``AO21x1``, ``INVx1`` (L), ``OR2x2``,
       ``INVx1``, ``OR3x1``
     - added, placed within 0.7 um of the register at (395.7, 48.9) um

The 20 nets whose pins changed were routed again, and the router moved 6
neighbours, with no violation left and no wiring fault. The edit also gave
the clamp enable net its RTL name ``clamp_enable``, which the UPF names.

.. image:: xsp_top_eco_area.png
   :width: 60%
   :alt: The ECO's area around u_power.request_q, the seven new gates marked green and the rerouted nets yellow

The sign-off command's ``frozen`` check compared the final DEF with the
rebuilt 1.0 DEF, keeping pins, pin order, outline, placement and the clock
tree, with the four removed gates excepted. It passed::

  PASS  frozen       6 of 6 items passed
  cells_added 7, cells_removed 4, cells_resized 0, cells_moved 0, nets_rerouted 26

The slice's own ``frozen`` check cannot judge an unchanged layout (it stops
with "frozen.start is the final layout itself"), so the build checks
instead that the slice's GDS equals release 1.0's by its digest.

The run
-------

A clean clone of ``738c24d``, with ``build/`` an empty folder, ran
``make signoff SIGNOFF_FLAGS=--release``: release 1.0 rebuilt, the slice
built by the full flow and found equal to 1.0's, the ECO, both sign-off
runs and the project's own scripts, in 50.2 minutes.

.. list-table::
   :header-rows: 1

   * - Level
     - Checks
     - Verdict
   * - ``xsp_slice``
     - 29 passed. Not applicable: ``frozen``, ``antenna``, ``rebuilt``,
       ``levels``, ``faults``
     - SIGNOFF PASS
   * - ``xsp_top``
     - 31 passed, ``frozen`` among them. Not applicable: ``antenna``,
       ``rebuilt``, ``faults``
     - SIGNOFF PASS
   * - Own scripts, on the ECO's final netlist and database
     - 19 passed, 0 failed: combined IR, scan shift through all 20 chains
       with ``pwr_req`` high in all 2,878 shift cycles, four-state reset on
       the RTL and from four random starts on the netlists, power cycle and
       power-on on the netlists, SLVT, utilization, channels, shapes inside
       the die, flat timing in every mode at SS and FF, and the bad-input
       test of each
     - pass

Mutants: 29 of 30 and 19 of 20 at both levels, with the same four
survivors as in 1.0. ``signoff/pending`` is empty.

CI then failed two steps at ``8d975f2``, because the scan check of the
placed netlists read release 1.0's chain lengths and the reset check ran
its netlist part, both of which only the ECO's build has. ``e640610``
keeps them to the newest stage and makes the netlist reset run a check of
its own, and ``make signoff-own SCAN_STAGE=newest`` at ``e640610`` on the
same build passed 20 of 20. ``.ci/run`` in a clean clone of ``e640610``
with an empty ``HOME`` then passed 16 of 16 steps in 9.2 minutes.

``make handoff`` on that build then wrote every view from the ECO's
database in 1.8 minutes. The layout tool read the UPF into the final top
and wrote it back without a warning (``PASS power intent read and written
back, every name found in xsp_top``), the SDC of every mode read back
cleanly, the pin order equals ``doc/pin_order.rst``, and the slice's views
agree with flat timing at all 12 ports. The clamp check ran last and
failed, as below.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Slice setup at SS, hold at FF
     - +28.0 ps, +7.5 ps
     - +28.0 ps, +7.5 ps (the same layout)
   * - Top setup at SS, hold at FF
     - +14.8 ps, +11.6 ps
     - +14.8 ps, +11.6 ps (``u_slice3/rb_valid`` into ``u_port3``, as in 1.0)
   * - Flat timing, every mode
     - +8.7 ps, +8.8 ps
     - +8.7 ps, +8.8 ps
   * - The request register's D pin, setup at SS and hold at FF
     - not recorded
     - +382.3 ps, +44.3 ps (the flow's final report)
   * - Power on the workload
     - 120.06 mW
     - 120.06 mW
   * - Top synthesis
     - 17,887 cells
     - 17,938 cells (the whole top synthesized again from the new RTL;
       the layout keeps 1.0's netlist but for the ECO)
   * - Placed cells of the top
     - 28,822
     - 28,825
   * - Combined IR drop at 1.25 times peak
     - 1.97%, 1.94%, 2.29%
     - 1.97%, 1.94%, 2.29%

The clamps
----------

The new clamp check of the hand-off fails on 1.0 and on 1.1 (191 of 434
items pass). The layout's timing repair merged 146 of the 288 clamp gates
into other logic, and 93 slice outputs reach their clamp through one to
seven buffers. Every register still sees clamped values, and the
power-cycle simulation passes, but those buffers and gates are on ``VDD``
and see the slice outputs while ``VDD_SW`` is off.

A trial ECO put each clamp back at its slice pin: it kept 49 clamps,
placed 239 at the pins, removed the 93 further down and fed each new clamp
from the nearest copy of ``clamp_enable``. It routed, but the flow's final
report read setup -522.2 ps at SS (TNS -32,869.6 ps)::

  84.70 1358.95 ^ u_clamp3.u_and_0/Y (AND2x2_ASAP7_75t_R)
  ...
  0.05 2006.38 v u_port3.readback_data[35]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
  -522.23   slack (VIOLATED)

With the clamp at the pin, ``clamp_enable`` must reach the outer slices and
the clamped data come back to the top region within one cycle, which no
buffering of this layout allows. The trial was dropped, and the fault
stays open (finding G7) for a new layout, which must keep the clamps and
the nets from the slice pins through repair and give them an enable that
meets timing at the pins. The trial's edit of ``flow/eco/edit.tcl``
was not committed.

Not run or not judged
---------------------

- The clamp check of the hand-off fails, as above.
- The RTL's ``if`` statements resolve the unknown request register at
  power-on, so the four-state reset check on the netlists runs from four
  random starts instead of from unknown values.
- The testbench's unknown checks cannot fire in Verilator. The power-on
  case forced at gate level and the four-state ``pwr_loss`` run, which
  passed, were not part of the sign-off command's runs.
- DRC samples windows, as in 1.0.
