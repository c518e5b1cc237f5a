Release 1.6
===========

Release 1.6 adds ``xsp_duo``, a derivative of the block with two slices at
half the input rate, in an outline of its own, and keeps both speed grades of
the full size as released. The derivative's slices are the 1.0 GHz grade's
hardened ``xsp_slice`` (GDS digest ``6a98ace4``), and its top is a module of
its own made from the units of ``xsp_top``. It is laid out by the full
size's scripts with the settings of ``flow/duo.mk``, in ``build/duo``
(``make duo-TARGET``).

The RTL
-------

The units that depend on the slice count take it as the parameter
``SLICE_COUNT``: the capture (a beat less than 8 / ``SLICE_COUNT`` cycles
after the previous one is a protocol error), the dealer (frame f to slice f
mod ``SLICE_COUNT``, the first ``SLICE_COUNT`` frames overwrite the banks),
the frame timer, the dump (the sum of the readback buses at the same
pipeline depth) and the registers (``FRAMES`` a multiple of the count,
``SNAP_FLAGS`` of absent slices at 0), which also take ``ID``. The default of
each is the package's, and the logic that only two slices need sits in
generate blocks that vanish at four. ``xsp_duo.sv`` follows ``xsp_top.sv``
with the same instance names (``u_slice0``, ``u_slice1``, ``u_port0``,
``u_clamp1`` and so on), 144 clamps, two isolation copies, two slice clock
gates and 12 scan chains. Its first synthesis gave 15,054 cells (3,872
registers), against the ceiling of 30,000.

Four constant flops remain in the derivative: bits 3:2 and 7:6 of
``SNAP_FLAGS``, which read 0. Removing them would change the text of the
registers at the default, so they were left.

The full size unchanged
~~~~~~~~~~~~~~~~~~~~~~~~

- ``git diff 0e7d2e6 -- rtl/slice rtl/common rtl/top/xsp_top.sv`` is empty:
  the slice's RTL files, the package and the full size's top are as in
  release 1.5.
- The top's synthesis rule, run before and after the unit change, gives
  netlists byte for byte equal to release 1.5's in both grades (sha256
  ``ba304dff...`` with the 1.0 GHz slice view, 17,004 cells, and
  ``e35ef746...`` with the 1.1 GHz one, 17,123 cells). A reset value changed
  on purpose in the registers made the same comparison fail.
- The 1.1 GHz grade rebuilt from the changed scripts and units in a scratch
  tree gave ``1_synth.v``, ``3_place.def``, ``5_route.def`` and
  ``6_final.def`` byte for byte equal to release 1.5's, and the top's GDS
  digest ``bad28e56``. The grade is therefore not laid out again, and its
  digest, chains and insertion delays in the integration notes stand.
- The full size's own scripts, run with the changed scripts on both grades'
  builds, gave the same output as before, but for a new line naming the
  slice and chain count, the frame timer's probe count (132 flops, which had
  wrongly counted the isolation copies as 136) and the new region check.
- ``make release-1.5`` (commit ``80a5158``) rebuilt release 1.5 from
  ``0e7d2e6`` and matched all four GDS digests::

    PASS release 1.4 rebuilt: both GDS equal the released ones
    PASS release 1.5 rebuilt: all four GDS equal the released ones

The outline
-----------

The top region is sized from its content at about 50% of the area between
the channels, where the full size's region, set by its 6:1 aspect, is filled
to 42%.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Four snapshot RAMs of 16.72 x 84 um, the window RAM of 8.36 x 42 um
     - 5,617.9 and 351.1 um\ :sup:`2`
   * - Cells with spares, estimate
     - 3,200 um\ :sup:`2`
   * - Top region, 9,169.0 / (0.50 x 117.990) rounded up to 0.432 um
     - 155.52 um
   * - Die, 153.576 + 4.536 + 155.52 + 4.32 + 153.576
     - 471.528 x 137.970 um, 65,057 um\ :sup:`2`, 3.4:1
   * - Routed top region fill (3,265 um\ :sup:`2` of cells and 5,969 of RAMs)
     - 50.3%

.. image:: xsp_duo_place.png
   :width: 100%
   :alt: The placed derivative: u_slice0 west, the top region with the four snapshot RAMs and the window RAM, u_slice1 east and mirrored, and the two channels

The strip script places half of the slices west of the region, unmirrored,
and half east of it, mirrored, so the same script gives both outlines. The
first pin order page was derived from the full size's
(``flow/top/pin_order_derive.py``): each pin keeps its edge, its layer and
its distance from the nearest of the region's edges and centre. That put
``clk_core`` on a ``VDD`` strap of M5, which cost seven grid vias and left
one spacing fault after routing. The derivation now moves a pin only by
whole pitches of the M5 straps (2.16 um), and the route was clean. The page
is now written from the routed DEF (``doc/pin_order_duo.rst``).

The IR estimate
---------------

Before the first layout, ``flow/power/ir_estimate.py`` solved each rail's M8
and M9 mesh under the bump points, with each slice drawing its own run's
25.71 mW along its centre line, the RAMs at the specification's estimates
and the top's cells at the full size's 6.46 mW scaled by synthesized area,
and with the mesh scaled so that the full size's floorplan gives what
sign-off measured there in release 1.5. The die has ten bump columns and five
``VDD_SW`` sites.

.. list-table::
   :header-rows: 1

   * - Rail, top at the measured peak
     - Estimate
     - Measured by sign-off
   * - ``VDD``
     - 0.72%
     - 0.53%
   * - ``VDD_SW``
     - 1.62%
     - 1.47%
   * - ``VSS``
     - 1.21%
     - 1.17%

Every rail was estimated within the top's 2.0%, so the grid keeps the full
size's pattern over each slice and the middle. A die of 456 um, with four
``VDD_SW`` sites, estimated 1.46%, since its sites fall nearer the slices'
centre lines.

The layout
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold (ps)
     - Notes
   * - Synthesis
     - -269 (estimate)
     -
     - 15,054 cells
   * - Placement
     - 0 (worst path +42.8)
     -
     -
   * - Clock tree, built to 60 ps
     - 0
     - +15.0
     - skew 15.5 ps at SS
   * - Global route
     - +35.0
     - +15.0
     - overflow 0
   * - Final, sign-off with the release bars
     - +40.1
     - +13.4
     - 0 routing faults; clock pins up to 61.1 ps at SS
   * - Clock tree, built to 50 ps
     - 0
     - +15.0
     - skew 18.5 ps at SS, 31.3 ps at FF
   * - Global route
     - +46.6
     - +15.0
     - overflow 0
   * - Final, sign-off with the release bars
     - +51.7
     - +9.3
     - 0 routing faults; clock pins 52.3 ps at SS

The first layout passed sign-off, but its tree, built to 60 ps as the
1.0 GHz grade's is, left the port registers' clock pins at up to 61.1 ps at
SS (``u_port1.busy``), and the derivative holds its clock pins at SS, TT and
FF. ``flow/duo.mk`` builds its tree to 50 ps, as the 1.1 GHz grade's is. No
ECO stage was needed.

.. image:: xsp_duo_route.png
   :width: 100%
   :alt: The routed derivative

Sign-off
--------

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
``e72777d``, with ``build/`` an empty folder, built and signed off all three
designs side by side in 90.5 minutes, each on five of the machine's 15 cores
with five threads a sign-off run. Every level said SIGNOFF PASS with the
release bars, and the project's own scripts passed on each design (37 of 37
on each). ``make handoff`` then wrote and checked every view of the three
designs in 5.3 minutes, and ``make release-1.5`` rebuilt release 1.5 from
its commit and matched its digests in 5.0 minutes::

    PASS release 1.4 rebuilt: both GDS equal the released ones
    PASS release 1.5 rebuilt: all four GDS equal the released ones

.. code-block:: text

   SIGNOFF PASS xsp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xsp_top: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS xsp_slice_1100: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS xsp_top_1100: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS xsp_duo: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS grade-1000
   PASS grade-1100
   PASS duo
   3 passed, 0 failed

The GDS of the run, dates zeroed (``flow/eco/gds_digest.py``), equal the
released ones at every level of the full size, and the derivative's equals
that of the development build of the same scripts.

.. code-block:: text

   6a98ace4a028f012...  xsp_slice/6_final.gds                   (release 1.4)
   4db82f420c7b4481...  xsp_top_eco/6_final.gds                 (release 1.4)
   b7b863a6fa425724...  grade-1100/build/xsp_slice/6_final.gds  (release 1.5)
   bad28e56c42e9f08...  grade-1100/build/xsp_top/6_final.gds    (release 1.5)
   cf6091d01f4b6d2c...  duo/build/xsp_duo/6_final.gds

The derivative beside the 1.0 GHz grade, from that run (``runs/signoff_*.txt``
hold each level's sign-off output):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz grade, strip
     - Derivative
   * - Top: setup at SS, hold
     - +43.7 ps, +13.7 ps
     - +51.7 ps, +9.3 ps
   * - Flat across the hierarchy: setup at SS, hold at FF, every mode
     - +28.0 ps, +3.9 ps
     - +28.0 ps, +3.9 ps
   * - Clock pins at SS, TT, FF (top)
     - held to TT and FF (its frozen tree reaches 64.4 ps at SS)
     - 52.3, 35.6, 27.3 ps
   * - ``clk_core`` insertion delay at the port registers, mean, SS
     - 496.7 ps
     - 404.6 ps
   * - Die
     - 828.792 x 137.970 um, 114,349 um\ :sup:`2`
     - 471.528 x 137.970 um, 65,057 um\ :sup:`2`
   * - Top's cells, synthesized
     - 17,004
     - 15,047
   * - Power on the workload at TT
     - 119.8 mW, four slices of 25.71 mW
     - 67.5 mW, two slices of 25.71 mW
   * - Static drop of the top at peak, ``VDD``, ``VDD_SW``, ``VSS``
     - 0.53%, 1.28%, 1.22%
     - 0.53%, 1.47%, 1.17%
   * - Combined drop at 1.25 times peak
     - 0.66%, 1.99%, 1.86%
     - 0.67%, 2.23%, 1.79%
   * - SLVT share
     - 0%
     - 0%
   * - ``frame_cycles``
     - 2,893
     - 2,893

The flat worst path is the slice's own, the same in both designs. The
derivative's ``VDD_SW`` drops more than the strip's at the top, because
``u_slice0`` has two sites, 16 and 66 um off its centre line, where each of
the strip's slices is fed more evenly.

The mutants
-----------

The four survivors of release 1.5's draws each have a test that kills them or
a proof that they cannot be seen at the pins of their level
(``make check-mutants``, ``tests/mutants/run_mutants.sh``).

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Answer
   * - slice 107
     - ``~busy`` stuck at 1 in ``start_now`` of the slice's status
     - killed by the slice's own bench in ``overrun``:
       ``ERROR frame before the boundary: still busy 4097 cycles after the
       last beat``
   * - top 15
     - ``frame_first`` stuck at 1 in the overrun clear of ``u_slice2``
     - killed by the slice's own bench in ``overrun`` and ``slow_load``:
       ``ERROR frame after the overrun: sts_overrun 0 as the frame started,
       expected 1``
   * - slice 4
     - lost reset of ``u_load.accepted``
     - proved equal at the slice's pins by k-induction (SBY, smtbmc z3,
       depth 8) in 47 s, with one lemma: a buffer word that may differ is
       not read before a whole frame has rewritten it. Without the lemma the
       induction is undecided.
   * - top 94
     - inverted load condition of ``u_reg_core.wdata_q``
     - proved equal at the top's pins by PDR (SBY, abc scorr and pdr) in
       510 s, under the interface's clock ratio (``clk_reg`` 3 to 5
       ``clk_core`` periods, any phase), ``test_mode`` and ``scan_en`` at 0
       and the minimum reset lengths

Each proof cuts out the units that it does not keep, so their pins become
free inputs, compares every output, every kept flop and every cut pin in
every step, and starts from all flops at zero, as sign-off's own proofs do.
Three controls fail as they must: a lost reset of the twiddle write, which no
frame rewrites, fails the slice's proof at step 1, the register proof with
``clk_reg`` unconstrained fails at step 79, and with ``test_mode`` and the
reset lengths unconstrained at step 41.

The derivative's own draw left five survivors. The register port's is the
same mutant as top 94. Three more are proved invisible at their level by
``make check-duo-mutants`` (``tests/mutants/run_duo_mutants.sh``), each
beside a visible control that the same setup catches.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Answer
   * - 23
     - ``u_clamp1.enable`` inverted at the clamp of ``scan_out[3]``
     - proved in 3 s: the slice's RTL drives ``scan_out`` to 0, so the clamp
       gives 0 either way. The same inversion at the clamp of ``rb_valid``
       fails.
   * - 109
     - ``product_m3`` stuck at 0 in the sequencer's empty-pipeline term
     - proved in 11 s on the sequencer alone: a product never holds
       ``product_m3`` without ``m2_product`` or ``product_m4``
   * - 17
     - ``pending`` set instead of cleared in the reset of ``u_slice1``'s
       readback
     - proved in 746 s: the extra ``rb_valid`` after a slice reset comes
       while isolation is still on, since isolation lifts only after the
       twiddle load. With the sequencer and isolation cut out it fails.
   * - 22
     - the FFT clock gate's test pin inverted in ``u_slice0``
     - undecided after 1,504 s, so a miss. It may be visible: sign-off's own
       analysis found a difference for it.

The commit that added the derivative's proofs (``9e7217b``) says in its
message that draw 22 is proved. It is not: its proof is undecided, and
``make check-duo-mutants`` fails on it.

Bad inputs
----------

Every new or changed check was seen to fail on a bad input. Some of the
failing lines:

.. code-block:: text

   ERROR three beats 2 cycles apart: read of 0006 gave 00000000, expected 00000002
   ERROR ID after reset: read of 0000 gave 58535002, expected 58535001
   ERROR saturate sweep 0: read of 0008 gave 00000003, expected 0000000f
   ERROR START with FRAMES 00000006: STATUS 00000005, expected 00000020
   1024 snapshot bins read, 286 mismatches
   FAIL u_slice1: test_mode reaches the enable in both polarities

The first four come from the derivative's bench run on a copy with the full
size's spacing rule, against the full size's ID, against the full size's
``saturate`` expectation, and with 6 listed as a refused frame count. The
fifth is the six-frame sweep with the dealer's full-size rule for a slice's
first frame (review L5), under which the two-frame sweep passes, as it
should. The last is the clamp check on the derivative's netlist with band
1's enable rebuilt as release 1.3's. The frame-loss test of the derivative,
which has no release 1.3, runs on its top synthesized with release 1.3's
frame timer.

What was not run
----------------

- A sweep of 65,536 frames at ``PROD_SHIFT`` 16 (review L1) would take about
  134 million cycles and was not simulated. The model's self-test checks the
  headroom table for both slice counts, and the bench's headroom case runs
  at ``PROD_SHIFT`` 1 with every windowed value at -32,768 (a product of
  2^30, the table's ``PROD_SHIFT`` 2 row), since the table's full-scale
  product of 2^31 cannot be produced by the data path.
- The derivative's ``check-iso-mutants`` runs the full size's isolation
  mutants on the full size's bench, not on the derivative's.
- DRC was sampled, as the command does (135 of the derivative's 672
  windows).
- ``lock`` reads N/A in the derivative's and the grade's trees, which have
  no locked folder beside them; ``signoff lock`` in the checkout passes.
