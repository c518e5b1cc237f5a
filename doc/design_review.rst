Design review
=============

Before design work, three reviews given only the requirements and the plan
worked concrete cases through it, each hunting one kind of failure: ordinary
operation, limits and mode changes, and the budgets. A second review then
worked through rounding, the carrier ramp, power loss and resets. The fixes
below are part of :doc:`plan`, :doc:`interface` and :doc:`datapath`. Bench
runs are named by their ``+test=`` value.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The kit's SRAM models OR each write into the stored word. Twiddles
       written after power-up keep unknown bits, stage 3 ORs onto the
       results of stage 1 in set A, and a first frame ORs onto the old bank
       contents, so no simulation can match the reference model.
     - serious
     - The macros are simulated with the project's own models, in which a
       write replaces the word, read data is unknown without a read, and an
       unknown address, write enable or chip enable corrupts the array.
     - The RAM model self-test, which also fails on the kit's model.
       ``workload``, ``cases`` and ``power_cycle`` matched to the reference
       model on these models. ``xsp_pcycle_tb`` on the routed netlists of
       both levels (``make check-pcycle-netlist``).
   * - F2
     - When the bank is index bit 0, stage 1 pairs x[0] with x[256] in one
       1RW macro, and stages 1 to 8 all collide. The FFT then needs about 4,500
       cycles and each frame overruns.
     - serious
     - The bank is the XOR of the nine index bits and the word is bits 8:1, in
       the input buffer and both working sets. Z[k] and Z[(512-k) mod 512] can
       then share a bank, so separation reads them in the two cycles of a bin.
     - The slice unit bench checks that no macro is accessed twice, or read
       and written, in one cycle. ``workload`` reports ``frame_cycles``.
   * - F3
     - The next frame for a slice starts to load 3,072 cycles after the last
       beat of the previous one. Dropping a frame that started to arrive while
       the slice was busy capped processing at 3,072 cycles, not 4,096, and an
       eight-frame sweep would lose frame 4. With one butterfly, about 5,800
       cycles can never meet 4,096.
     - moderate
     - The new frame loads during processing, and overrun is raised only when
       its load completes while the previous frame is still processing.
       ``frame_cycles`` is held to 4,096 for two butterflies at the full
       input rate, and to 8,192 for one butterfly at half rate.
     - ``workload`` (``frame_cycles`` at most 4,096). Legal traffic cannot
       make a two-butterfly slice overrun. The slice unit bench loads
       frames faster than that (cases ``overlap``, ``overrun`` and
       ``stage1``) and expects overrun and the dropped frame.
   * - F4
     - A pipeline register for the outer slices only delays their readback
       by a cycle. The dump then adds product p of bin k of the inner slices
       to the previous word of the outer ones, and the whole snapshot is
       wrong.
     - moderate
     - Each signal from the top to a slice has the same register depth to
       all four, and the readback latency is the same for all four. The wire
       to the far edge of an outer slice is estimated at 0.45 ns, inside the
       0.6 ns budget, so no extra stage is needed.
     - Case ``distinct`` in ``cases``, matched bin by bin on RTL and, in the
       sign-off gate simulation, on the routed netlist of the top.
   * - F5
     - Twiddle 1.0 has no Q1.15 code and becomes -1.0 as 0x8000. With
       x[64] = 32,767 + j32,767, x[320] = -32,768 - j32,768 and W^64, the
       rotated difference of stage 1 is 46,339 and wraps in 16 bits.
     - moderate
     - 1.0 is stored as 0x7FFF, and each butterfly output is saturated to
       16 bits, in the RTL and in the model.
     - ``saturate`` (cases ``fullscale`` and ``saturate``), and the
       full-scale test of the model's self-test.
   * - F6
     - ``rst_core_n`` pulses while the slices are on, the request falls and
       the controller starts to remove ``VDD_SW``. A ``POWER_UP`` right after
       sees the old ``pwr_ack`` still high and lifts isolation, and the
       supply then collapses under unclamped outputs.
     - serious
     - Power-up first waits until ``pwr_ack`` is seen low with the request
       low, after a reset too. A fall of ``pwr_ack`` while the slices are
       on isolates and resets them at once and sets ``PWR_LOST``.
     - ``reset_core``, with a power controller model that is slow to drop
       and restore the supply, a core reset while on and an immediate
       ``POWER_UP``, checking that no unknown passes a clamp.
   * - F7
     - A snapshot read waits behind a dump and ``rst_reg_n`` clears only the
       host half of the port. The next write raises the request again and is
       acknowledged with the old read's data, and the write is lost.
     - serious
     - ``rst_reg_n`` is synchronized into ``clk_core`` and clears the core
       half too, dropping a waiting access. After the reset the host half
       raises no request until it has seen the core's done flag low.
     - ``reset_reg``, with the reset during a stalled snapshot read, then a
       write and a read back of the written register.
   * - F8
     - The ``pwr_req`` synchronizer is on a scan chain, so in shift the pin
       toggles with chain data and the controller can remove ``VDD_SW``
       while isolation is forced off.
     - serious
     - In ``test_mode`` a gate after the last synchronizer stage holds
       ``pwr_req`` high.
     - The scan shift simulation on the routed netlists
       (``make check-scan``), which checks ``pwr_req`` high in each of the
       2,878 shift cycles.
   * - F9
     - A ``START`` right after the last beat lets the first frame of the new
       sweep overwrite the banks of slice 0 while the dump still reads them,
       so the last snapshot bins hold the new frame.
     - moderate
     - ``START`` is refused, with ``START_REFUSED``, while a sweep or dump
       runs or while the slices are not on.
     - ``host``, with ``START`` in the cycle after the last beat and during
       a dump, expecting the refusal and an intact snapshot.
   * - F10
     - ``VDD_SW`` has one bump site in four over the slices, about 100 um
       apart, under about 1.6 W/mm\ :sup:`2`. A sheet model of the mesh gives
       2.0 to 2.5% at the slice pins at 1.25 times peak, more than the 2.0%
       that a top share of 1.6% allowed, while a slice drops nearer 0.2% than
       its 0.8%.
     - serious
     - At the measured peak a slice may drop 0.4% and the top 2.0%, which is
       3% at 1.25 times peak. Over the slices most of M8 and M9 carries
       ``VDD_SW`` and ``VSS``, and the sources are spread across each pad.
     - Sign-off IR drop at both levels and the combined drop of each rail.
       The slice drops 0.27% of its 0.4%. The top's run stops on a locked
       macro power entry, so its drop and the combined drop are still open.
   * - F11
     - Input buffers on the north edge and banks on the south edge take 84 um
       of the 118 um slice and leave 34 um, less than one 42 um macro, for
       the nine working-set and twiddle macros.
     - moderate
     - Two tiers. The north tier holds the input buffer, set A and the
       twiddles, the south tier the banks and set B, and the butterflies,
       separation and products sit in the band between.
     - The routed slice and its picture, and the slice's sign-off run,
       which passes placement and routing.
   * - R1
     - Rounding half up in the FFT halving and after ``PROD_SHIFT`` adds a
       mean of a quarter LSB at each stage. The mean is the same in both
       receivers and adds into the cross-spectra as a false correlation
       that averaging cannot remove.
     - serious
     - All shifts round half to even, in the RTL and in the model.
     - The model's long noise test, which is also seen to fail with rounding
       half up, and the bit-exact case matching of the bench.
   * - R2
     - A carrier ramp that starts at a fixed phase on an arbitrary beat can
       leave PM near half a turn at beat 0, so a small deviation wraps it by
       a full turn.
     - serious
     - The ramp is loaded from the measured phase of beat 0 plus
       ``PHASE0``.
     - Case ``phase`` in ``cases``.
   * - R3
     - ``pwr_ack`` falls during a sweep or dump. The dump waits for slices
       that no longer answer, or the host reads a partial snapshot reported
       as valid.
     - serious
     - The sweep or dump is aborted, ``SNAP_VALID`` is cleared, waiting host
       reads are released, the request is dropped and the sequencer goes to
       Off with ``PWR_LOST`` set.
     - ``pwr_loss``, with a loss during a sweep and during a dump, then a
       new power-up and a correct sweep.
   * - R4
     - ``rst_core_n`` during a power-up, after the request has risen and
       before ``pwr_ack``, withdraws the request before its acknowledge and
       breaks the four-phase handshake with the power controller.
     - serious
     - The request register is cleared by neither reset. It rises only while
       ``pwr_ack`` is seen low and falls only while ``pwr_ack`` is seen high
       or after a loss.
     - ``reset_min``, and the four-phase check on ``pwr_req`` and
       ``pwr_ack`` in every run.
   * - R5
     - The overflow and overrun flags are in the slices and are lost when
       the slices are powered down, so after a power-down you cannot tell
       whether the last sweep saturated.
     - moderate
     - ``SNAP_FLAGS`` in the top latches the flags of all four slices at the
       end of each dump and keeps them while the slices are off.
     - ``saturate``, which reads the flags after a power-down.

The full list of bench runs is ``workload``, ``power_cycle``, ``power_on``
(which also runs the core resets), ``reset_reg``, ``reset_min``,
``protocol``, ``host``, ``saturate``, ``pwr_loss``, ``cases``, ``constant``
and ``dump_edge``. The power-cycle simulation ``xsp_pcycle_tb`` runs on the
final netlist in the four-state simulator.

Release 1.1
-----------

Release 1.1 changes the power sequencer after release 1.0. A review given
the requirements, the plan and the released project read the first plan of
the change, and a second one, given the requirements, the plan and the fix,
worked power-on, each reset alone and together, a loss and ``test_mode``
through the fix in its own simulations. The fixes are part of
:doc:`interface`, :doc:`integration` and :doc:`plan`.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The first plan captured ``pwr_ack`` in a ``clk_reg`` flop at its pin,
       to save the hold buffers of its check into ``clk_core``. With
       ``clk_reg`` stopped while the register port is idle, a loss of
       ``VDD_SW`` in a sweep is then never seen, and the unpowered slices
       stay unisolated.
     - serious
     - The capture is dropped. ``pwr_ack`` goes straight into its
       ``clk_core`` synchronizer, and its hold buffers stay.
     - ``pwr_loss``, unchanged from 1.0.
   * - G2
     - At power-on the request register comes up 1 and a flop of the
       acknowledge synchronizer comes up 1, with ``rst_core_n`` low and both
       clocks running. The register falls at the first or second
       ``clk_core`` edge on an acknowledge that never came. A ``clk_reg``
       edge before that puts the 1 into the ``pwr_req`` synchronizer, so
       ``pwr_req`` is high for one ``clk_reg`` cycle and falls with
       ``pwr_ack`` low. The monitor judged ``pwr_req`` only from the first
       time it was seen low, so no run saw it.
     - serious
     - The request register holds its value while the core reset is
       asserted. The monitor judges ``pwr_req`` from its first known value.
     - ``power_on`` (every flop up at 1, ``clk_reg`` first), which fails on
       1.0. ``make check-power-on`` on the final netlists, with the three
       flops forced to 1. ``reset_min`` from random starts.
   * - G3
     - ``pwr_ack`` falls during ``rst_core_n`` while the request is high. The
       held request stays high after the reset, where the sequencer is in
       Off and sees no loss, and the testbench's power controller, which
       waited for ``pwr_req`` low after a loss, waits for good: the power-up
       never completes and no reset of the block mends it. No flop without
       a reset can tell this case from a request that came up high.
     - serious
     - The power controller takes a ``pwr_req`` that is still high 16
       ``clk_reg`` cycles after a loss as a new request. The block drops
       ``pwr_req`` within 4 ``clk_reg`` cycles of a loss outside a reset.
       The integration notes give the obligation, and the testbench's
       controller keeps it.
     - ``pwr_loss``, with a loss during the core reset while on and while a
       power-up waits, each followed by a power-up.
   * - G4
     - At power-on the ``pwr_req`` synchronizer's own start values can make
       the pin rise and fall in the first two ``clk_reg`` cycles, with
       ``pwr_ack`` low.
     - moderate
     - The interface and the integration notes give ``pwr_req`` as valid
       from the second ``clk_reg`` edge after power-on, with ``pwr_ack`` low
       at power-on.
     - The monitor judges ``pwr_req`` from the second ``clk_reg`` edge.
   * - G5
     - ``rst_core_n`` asserted only after the first ``clk_core`` edge lets
       the request register act on the synchronizer's start value, as in
       1.0.
     - minor
     - ``rst_core_n`` must be low from the moment ``VDD`` is good, before
       the first clock edge, as the integration notes now say.
     - The testbench lowers both resets 1 ps after time 0.
   * - G6
     - Five places in the documents disagreed with the fix: the request
       after leaving scan, the loss row during a reset, the edge at which
       the request falls after a core reset (the third after
       ``rst_core_n`` rises), a table keyed by the pin rather than the
       register, and power-on statements without G4 and G5.
     - minor
     - The documents are mended.
     - Reading.
   * - G7
     - The routed top does not keep the clamps as the RTL draws them: the
       layout's repair merged 146 of the 288 clamp gates into other logic,
       and 93 slice outputs reach their clamp through buffers. Those cells
       are on ``VDD`` and see the slice outputs unclamped while ``VDD_SW``
       is off. The values at every register are still clamped.
     - serious
     - None in 1.1: an ECO that put each clamp back at its slice pin missed
       setup by 522 ps, because ``clamp_enable`` then has to reach the pins
       under the outer slices and the data has to come back within one
       cycle. Fixed in release 1.2, which lays the top out again with every
       clamp and its input net kept as drawn, and an enable per slice (H1).
     - The clamp check of ``make handoff``, which fails on 1.0 and 1.1.
       From release 1.2, ``make check-clamps`` and ``make check-xprop``
       (H2).

Release 1.2
-----------

Release 1.2 lays the top out again, so that it keeps the 288 clamps as the
RTL draws them (G7), and gives each slice its own copy of the isolation
register and its own clamp enable. The table gives the failing cases of
that change and of its checks. The fixes are part of :doc:`plan`,
:doc:`interface` and :doc:`integration`.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - One enable from the top region for all 288 clamps fails timing at
       the far clamps. Those of ``u_slice3`` lie about 410 um from the
       sequencer, so the enable arrives about 0.4 ns after the edge, no
       earlier than the slice data, on the paths into the port registers
       that hold the top's worst slack (``u_slice3`` ``rb_valid`` into
       ``u_port3``, +14.8 ps in 1.1).
     - serious
     - Each slice has a copy of the isolation register in its south band,
       which takes the sequencer's next state and so equals
       ``u_power.iso_q`` in every cycle. One enable net per slice reaches
       only its 72 clamps, and the long wire is on the copy's D side, with
       the whole cycle.
     - ``make check-flat`` and the sign-off timing of the top in ``func``
       at SS, on the enable paths. The bench's assertions that every copy
       equals the sequencer's register and that each enable follows its
       formula, and ``tests/top/iso_mutants.sh``. The power intent check
       of ``make handoff``, which traces each slice's isolation signal to
       its own clamps.
   * - H2
     - A comparison of nets cannot see a merged clamp. A clamp merged as
       AO21(``sts_overflow``, enable, ``status_q``) gives ``status_q`` in
       both runs, so no net but the exempt slice output differs.
     - moderate
     - Cell input pins are compared. Only a clamp's data pin may be
       unknown with the slice outputs unknown and known with them at 0.
       Slice outputs are found by their connection to the slice pins.
     - ``make check-xprop``, which compares the cell input pins between
       runs with the slice outputs unknown and at 0, and ``make
       check-clamps``. Each fails on the final netlist of 1.1 and on the
       scripted bad input (``check-xprop-test``, ``check-clamps-test``).
   * - H3
     - ``test_mode`` opened the clamps with ``VDD_SW`` off and hid the
       enable pins from test. After ``rst_core_n`` the slices are off.
       Raising ``test_mode`` lifted isolation at once, before ``VDD_SW``
       ramped, and held it off in capture, so a clamp stuck open was never
       detected.
     - moderate
     - The test term ``test_mode & scan_en & pwr_ack``. The clamps open
       only in shift with ``VDD_SW`` on, and follow the copies in capture.
     - The scan shift check ``make check-scan`` through every chain, and
       the bench's test-term phase.
   * - H4
     - A loss of ``pwr_ack`` lets the port registers take unclamped slice
       outputs for up to three ``clk_core`` edges, until the copies set
       isolation.
     - moderate
     - None in the data path. The sweep or dump is aborted,
       ``SNAP_VALID`` is cleared and ``PWR_LOST`` is set, and the
       integration notes state the window.
     - ``make check-dump-loss``, a loss of ``pwr_ack`` in mid-dump on the
       final netlist.
   * - H5
     - A fix in the shared flow could erase the checks' failing case: a 1.1
       rebuilt with it would keep every clamp, and the checks would no
       longer be seen to fail.
     - moderate
     - Moot in part, since ``make release-1.0`` builds release 1.0 from its
       own commit and ``make release-1.1`` builds release 1.1 from its own
       commit as an ECO of it. A script makes a fixed bad input from the
       1.2 netlist.
     - ``check-clamps-test`` and ``check-xprop-test`` on a bad input made
       from the 1.2 netlist in every run, and the checks' failing lines on
       the 1.1 netlist, recorded in ``runs/release_1_2_checks_on_1_1.txt``.

Release 1.3
-----------

Release 1.3 adds spare-cell clusters to both levels with the function of
release 1.2, so that release 1.4 can make two known fixes on them as a
metal-only ECO. The table gives the failing cases of that plan. The fixes are
part of :doc:`plan`.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - Spare flops made after the scan stitch, with the clock tied low,
       break full scan. As scan flops they lie on no chain, so the stitch
       counts fall short. As plain flops they are unscanned. Made before the
       stitch, an unclocked flop on a chain cuts it.
     - serious
     - The spare flop is an ordinary scan flop, made before the stitch,
       clocked from its cluster's clock tree, D tied, and stitched into a
       chain like any other flop.
     - ``make check-scan``, which shifts through every chain of both final
       netlists with the spares in and fails on any flop that is not a scan
       flop, and ``make check-spares``, which finds every spare flop on a
       chain and on its clock.
   * - I2
     - A loss of ``pwr_ack`` in mid-frame leaves a count in flight. The port
       register takes a floating ``sts_busy`` at the first edge, the
       candidate register the count or an unknown at the second, and the
       value reaches ``FRAME_CYCLES`` by the fifth. Clearing only the
       pending registers on the loss pulse, at the third edge, stops none of
       it.
     - moderate
     - Release 1.4 clears every register of the frame timer, ``FRAME_CYCLES``
       included, on the loss pulse (in the netlist, the timer's start loads
       take start OR the loss pulse).
     - Covered in release 1.4 by the bench run ``frame_loss`` and ``make
       check-frame-loss`` on the final netlist, with the slice outputs
       unknown from the loss (J1). Both fail on release 1.3.
   * - I3
     - With ``test_mode`` high and ``pwr_ack`` low, the enable
       ``(~iso_copy | shift) & (pwr_ack | ~shift)`` opens all 72 clamps of a
       slice in capture once a shift leaves a copy at 0, and pulses at each
       edge of ``scan_en`` with the copy at 1.
     - moderate
     - Release 1.4 uses ``(~iso_copy[n] | shift) & (pwr_ack | ~test_mode)``,
       which closes every clamp in test mode without ``pwr_ack`` and has no
       term in both polarities of ``scan_en``.
     - Covered in release 1.4 by ``make check-test-clamps`` on the final
       netlist and the bench run ``clamps``, both of which fail on release
       1.3, and by the enable's mutants in ``make check-iso-mutants``. The
       form of the fix was changed again by J3.
   * - I4
     - Do-not-touch keeps a cell's master but not its place. Spares left
       PLACED at a unit's centroid are moved by every detailed placement
       after them, so a check that no spare moved fails on every build.
     - minor
     - Each spare goes on free legal sites near its cluster's place and is
       set FIRM, as the clamps are.
     - ``make check-spares`` compares each spare's place and orientation on
       the final layout with the record that the spare script wrote, and
       fails on a spare moved by three sites (``check-spares-test``).
   * - I5
     - A project check of the base layers would copy a sign-off check, and a
       shape compare of M1 fails on a correct metal-only ECO, since each new
       via on a spare pin adds an M1 pad and each freed tie via removes one.
     - minor
     - Release 1.4's top configuration takes the routed 1.3 database as its
       ``[frozen]`` start and keeps ``base_layers``, ``pins``,
       ``pin_order``, ``outline`` and ``clock_tree``. The project writes no
       copy of that check.
     - Covered in release 1.4 by the sign-off ``frozen`` check, which
       passes with no cell added, removed, resized or moved.

Release 1.4
-----------

Release 1.4 makes the two fixes that release 1.3 placed spares for, in the
RTL and, as a metal-only ECO, in the routed 1.3 top. A second reading of the
revised plan against the release 1.3 sources found the cases below. The
fixes are part of :doc:`plan` and :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - A loss in the first frame cannot see most of the timer fix. At RTL
       the unknown ``busy`` sends the candidate register to 0, and in the
       netlist the unknown is cleared at the candidate and pair registers,
       so the largest register and ``FRAME_CYCLES`` hold 0 anyway. Mutants
       that drop the loss from those registers survive it, and it passes on
       release 1.3 too.
     - moderate
     - Cases that give every cleared register a nonzero value to lose: a
       loss in the sixth frame after ``FRAME_CYCLES`` holds the largest
       count of the first four, and losses around the fall of a slice's
       ``busy``, each with the first synchronizer stage taking the fall and
       missing it.
     - The bench run ``frame_loss`` and ``make check-frame-loss`` on the
       final netlist, which both fail on release 1.3
       (``check-frame-loss-test``), and the timer's mutants in ``make
       check-iso-mutants``.
   * - J2
     - Both patches were derived on the routed 1.2 netlist. Release 1.3 was
       laid out again, so its repair copies of the timer's clear, its
       ``test_mode`` tree and its slacks differ, and a copy of the clear
       that the patch misses would leave timer flops on the old function.
     - moderate
     - The patch is derived again, by script, on the routed 1.3 netlist
       that make release-1.3 rebuilds. The patched netlist is proved equal
       to the 1.4 RTL, the unpatched one is seen to fail that proof, and
       the patch's timing is read at SS and FF in every mode before the
       ECO.
     - The patch proof and control of ``make metal``, and the sign-off ``equiv``
       and ``rtl`` checks of the final top.
   * - J3
     - The enable ``(~iso_copy | shift) & (pwr_ack | ~test_mode)`` of I3
       takes ``test_mode`` in both polarities. With ``pwr_ack`` low, a copy
       at 1 and ``scan_en`` high, a rise of ``test_mode`` that reaches the
       shift term first pulses all 72 clamps of a slice open.
     - minor
     - ``clamp_enable[n] = old_enable[n] & (pwr_ack | ~test_mode)``, with
       the enable of release 1.3 as ``old_enable``. With ``pwr_ack`` low the
       old enable is ``~iso_copy`` alone. One more gate on the ``func``
       path.
     - ``make check-test-clamps`` through edges of ``test_mode`` and
       ``scan_en``, a shift and a capture, and the sign-off ``equiv`` check
       with ``test_mode`` free.
   * - J4
     - The plan asked the clear to act after the last edge at which an
       unknown can reach the timer. A clear at the loss pulse's edge already
       stops everything, and a delayed clear in the RTL would fail
       equivalence with the patch. When the first synchronizer stage misses
       the fall, the outputs stay unclamped for four edges, not three.
     - minor
     - The clear acts at the loss pulse's edge, with the copies, the dealer
       and the dump. The documents say three or four edges.
     - The runs of ``frame_loss`` and ``make check-frame-loss`` with the
       first stage missing the fall, which also check that the loss acts
       at the fourth edge.
   * - J5
     - Slice 3 takes ``test_mode`` at its north pin, so band 3's inverter
       needs a new branch of about 120 to 150 um. Case analysis holds
       ``test_mode``, so no repair times it, while sign-off's electrical
       check reads its slew.
     - minor
     - The branch is measured on the ECO's layout, and its slew is read
       with the case analysis lifted. A spare buffer would drive it where
       the slew needs one.
     - The ECO's timing report (``make eco-report``) and the sign-off
       ``electrical`` check of the final top.


Release 1.5
-----------

Release 1.5 adds a 1.1 GHz grade of the strip, ``clk_core`` at 0.909 ns at
SS with every other figure unchanged, as a drop-in beside the 1.0 GHz grade,
which stays release 1.4. A reading of the grade's plan against the release
1.4 sources and both grades' limits found the cases below. The fixes are
part of :doc:`plan` and :doc:`integration`.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The slice's die is sized from its synthesized area in steps of
       0.432 um, and release 1.4 sits at 18,120.4 of the 18,121 um2 goal.
       One more step gives 154.008 by 117.990 um, which fails the goal and
       moves slices 1 to 3, the grid, the macro places and the power
       sources. Synthesis at 0.909 ns gave two more steps.
     - serious
     - The grade's slice takes the width of 153.576 um as a fixed setting,
       which the 1.0 GHz grade leaves unset. Both grade configurations name
       the 1.0 GHz grade's routed database of their level under
       ``[frozen]`` and keep ``pins``, ``pin_order`` and ``outline``.
     - Sign-off ``goals`` and ``frozen`` on ``xsp_slice_1100`` and
       ``xsp_top_1100``. The grade's power sources, written from its
       floorplan, must equal ``signoff/xsp_top.sources.toml``. The 1.0 GHz
       GDS digests.
   * - K2
     - The utilization band ends at 55% and the 1.4 slice is at 54.8%,
       about 36 um2 of headroom. A shorter period in synthesis and more
       hold repair both add area.
     - serious
     - The means are taken in order of area cost. Synthesis keeps the
       1.0 GHz period in both grades, and SLVT, which keeps each cell's
       footprint, is placed by a step of its own on the failing paths,
       within a budget of 4,000 instances a level, with repair barred from
       it.
     - ``make check-util`` on the grade's routed slice, and the cell area
       by stage in ``runs/release_1_5.rst``.
   * - K3
     - Every crossing bound is one ``clk_core`` period and loses 91 ps.
       The ``pwr_ack`` bound is mostly hold padding into ``clk_core``,
       whose length follows the tree's insertion delay at FF, and the 1.4
       top timed at 0.909 ns misses it by 39 ps.
     - moderate
     - The bounds keep one period. The grade pads ``pwr_ack``'s hold with
       SLVT buffers after the last repair, which cost about 1.6 ps at SS
       for each ps at FF, against 3.3 ps for RVT.
     - The class report of ``runs/release_1_5.rst``, setup at SS into the
       acknowledge synchronizer and hold at FF on ``xsp_top_1100``, and
       ``make check-frame-loss`` on the grade for the edge count.
   * - K4
     - Synthesis makes each band's enable from the RTL, and may take
       ``test_mode`` into it in both polarities with ``pwr_ack`` at 0,
       which J3 ruled out. Synthesis also folded the ``pwr_ack`` term into
       an AO21 with the old enable, so case analysis on ``test_mode`` no
       longer cut ``pwr_ack`` off the clamps in ``func``, and a path from
       ``pwr_ack`` through the clamps read -2.7 ns at placement.
     - moderate
     - No RTL change. Synthesis keeps the isolation copies as written, so
       the enable is an AND2 of the old enable and an OR2 of ``pwr_ack``
       and the inverted ``test_mode``. The clamp check reads each enable's
       cone with ``pwr_ack`` at 0 and fails a slice where ``test_mode``
       reaches it in both polarities.
     - ``make check-clamps`` on both grades, and ``check-clamps-test`` on a
       copy whose band 1 enable takes both polarities. Sign-off ``equiv``
       and ``rtl`` of both tops against the one RTL.
   * - K5
     - The 1.0 GHz grade is the 1.3 base layers with the 1.4 metal, and
       the 1.1 GHz grade a new layout at both levels, so every layer,
       instance name, chain order and spare place differs, as does the
       clock insertion delay. Notes that name only the period, views,
       power and IR let a chip team assume shared masks, one test program
       and one metal patch per fix.
     - moderate
     - :doc:`integration` gives each grade's GDS digests, chain lengths
       and insertion delay at the port registers at SS, TT and FF, says
       that the grades share no mask layer, and that a metal fix is
       derived for each grade on its own spares.
     - The scan check's chain lengths on each grade's final netlist, and
       ``port_latency.txt`` of each grade's ``make handoff``, equal those
       in the notes.


Release 1.6
-----------

Release 1.6 adds ``xsp_duo``, a derivative with two of the 1.0 GHz grade's
hardened slices at half the input rate, in an outline of its own, and keeps
both speed grades of the full size as released. A reading of the
derivative's plan, its draft limits, the specification and the RTL, through
ordinary operation, limits, mode changes and the budgets, found the cases
below. The fixes are part of :doc:`plan`, :doc:`interface` and
:doc:`integration`.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Each slice of the derivative accumulates ``FRAMES`` / 2 frames, not
       ``FRAMES`` / 4. At ``PROD_SHIFT`` 15 a sweep of 65,536 frames puts
       32,768 x 2^16 = 2^31 into a bank, which saturates. The model fixed
       the slice count at 4, and the ``saturate`` case (12 frames,
       ``PROD_SHIFT`` 0) expects four saturated slice words a part and
       ``SNAP_FLAGS`` 0x0F, where the derivative gives two and 0x03.
     - serious
     - The model and the headroom table take the slice count: no bank
       saturates while ``FRAMES`` / ``SLICES`` is below 2^``PROD_SHIFT``
       at full scale, and the derivative needs ``PROD_SHIFT`` 16 for its
       longest sweep. Every saturating case has the derivative's own
       expectation, and the snapshots of the two designs are the same
       only where no bank saturates.
     - The model's self-test with two slices on a saturating case, and the
       derivative's ``saturate``, ``saturate_imag`` and headroom cases,
       with flags and sums checked.
   * - L2
     - ``u_slice2``, ``u_port2``, ``u_slice_cg2``, ``u_iso2`` and
       ``u_clamp2`` and those of slice 3 are plain instances of
       ``xsp_top``. A generate block that drops them at two slices renames
       them at four, so ``equiv`` cannot pair the 1.0 GHz grade's frozen
       layout with the new synthesis, and the UPF, ``slices_off.sdc``,
       the power sources and the benches that name them break.
     - serious
     - ``xsp_top.sv`` is not edited. ``xsp_duo`` is a top module of its
       own made from the same units, which take the slice count and
       ``ID`` as parameters with the full size's defaults. If the
       1.1 GHz grade's top then synthesizes differently, it is laid out
       again and signed off as a new layout.
     - Sign-off ``rtl`` and ``equiv`` at all four full-size levels, the
       full size's synthesized top compared with release 1.5's, the
       1.0 GHz grade's GDS digests, and ``make release-1.5``.
   * - L3
     - The plan's die of 450 to 490 um left out the two gaps of 4.32 um
       and the rounding to 0.432 um. A top region of 185 um gives a die of
       501.3 um and 69,170 um\ :sup:`2`, over the goal of 69,000.
     - moderate
     - The plan gives the die as about 456 to 496 um for a top region of
       140 to 180 um, and a top region of at most about 183 um.
     - Sign-off ``goals`` on ``xsp_duo``, and the die and channel checks
       on its floorplan.
   * - L4
     - ``xsp_pkg`` holds ``SLICES`` and the ``ID`` value, and the slice
       imports it. A second package compiles the slice against RTL that
       its own run never saw, so ``levels`` fails, and editing the shared
       package reopens both grades' slice runs.
     - moderate
     - The package and every file that the slice reads stay exactly as
       released. The count and ``ID`` are parameters of the top's units.
     - The slice's RTL files unchanged since release 1.5, ``levels`` on
       ``xsp_duo`` against the 1.0 GHz grade's slice run, and the slice's
       GDS digest.
   * - L5
     - The dealer marked a slice's first frame as one of the first four.
       A sweep of the derivative takes twice as long, so coverage
       exclusions that cite one beat in two cycles are wrong for it. A die
       under about 466 um has four ``VDD_SW`` bump sites for about 51 mW.
       The window RAM keeps its full-rate power estimate. The cell ceiling
       of 30,000 is twice an estimate.
     - minor
     - The first frame is one of the first ``SLICES``. The derivative has
       its own coverage exclusions, an IR estimate from its bump map
       before its first layout, and the first synthesis's cell count in
       :doc:`plan`.
     - Sweeps of two and six frames on the derivative with each snapshot
       checked, its coverage run, sign-off ``ir`` and the combined IR
       check.

After release 1.6
-----------------

The cases below concern the edges at which the resets and a power-down act,
in both the full size and the derivative. The fixes are part of the RTL,
:doc:`plan`, :doc:`interface` and :doc:`integration`.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - At a power-down, a fall of ``pwr_ack`` whose synchronized value
       arrived at the edge that releases the request was taken as the end
       of the handshake. The request register stayed high, so ``pwr_req``
       stayed high with ``VDD_SW`` gone, and the loss was not reported.
     - serious
     - A fall counts as a loss from the acknowledge of a power-up until
       the request register falls, which at a power-down is the first edge
       in ``DOWN_RELEASE``.
     - The power-down loss case of ``pwr_loss``, which fails on the
       sequencer before the fix.
   * - M2
     - A core reset asserted near a ``clk_reg`` edge reached the host
       half's flops by paths of different delay, so one edge could leave a
       torn state: ``ACK`` without ``reg_ack``, an answer during the reset,
       or torn read data.
     - serious
     - A third flop without a reset passes each synchronizer's state on,
       so the reset reaches the logic only at edges of its own clock. The
       power request register alone takes the synchronizer's own state, so
       that it still holds from power-on.
     - The netlist check of the reset paths (``make check-reset-edges``),
       which fails on a netlist whose output takes the pin asynchronously or
       whose hold output reaches a second flop.
       ``power_on`` from random power-on states.
   * - M3
     - A core reset asserted as the window port issued a host write could
       clear the macro's address at an edge that still took the write, so
       the host's data went into word 0.
     - moderate
     - As M2.
     - As M2.
