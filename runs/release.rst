Release 1.0
===========

Release 1.0 is commit ``466e18a``. Its layout was built once, from a clean
checkout of commit ``c0a7803``, and the commits between the two change no
input of the layout: a sign-off configuration, the recorded figures, a
testbench case, documents, pictures and the pin order page. Both levels were
signed off with the release bars at ``466e18a`` on that build.

The run
-------

A clean clone of ``c0a7803``, with ``build/`` an empty folder, ran::

  make signoff SIGNOFF_FLAGS=--release

It built both levels to GDS in about 8 minutes, ran the sign-off command
with ``--release`` on the slice and then on the top, and then the project's
own scripts, in 39.5 minutes in all. The slice said SIGNOFF PASS. The top
said SIGNOFF FAIL on two checks::

  fail static/u_slice*.scan_out: u_slice*.scan_out, scan_out: matches no crossing that an earlier entry has not taken
  fail cell_area_um2: 3944.1, recorded as 3742.7 (within 74.9)
  fail synth_cells: 17887, recorded as 17453 (within 349)
  fail wire_length_um: 3.1947e+05, recorded as 3.1304e+05 (within 6.26e+03)
  SIGNOFF FAIL xsp_top (not signed off): 28 passed; failed: crossings, record

Both follow from the fix that this release makes to the slice's views (see
:doc:`view_compare`). With arcs at the slices' ``scan_out``, the top's
synthesis and repair time the sixteen scan paths from the slices to the
strip's south pins, so the top grew by 434 synthesized cells and 201 um2 of
placed cells, and the static crossing entry that had covered those outputs
as unclocked matched nothing. Commit ``b4606bc`` dropped the entry, and
``ff00639`` recorded the three figures from ``signoff run --only
size,placement,routing --record`` on the same build. ``make slice
top-final`` at ``ff00639`` rebuilt nothing, and the top's whole run with
``--release`` on that build then said SIGNOFF PASS in 28.4 minutes. The
project's own scripts ran again after it (``make signoff-own``) and passed.

At release the mutant checks count only the design's own testbench, which
let two of the slice's drawn mutants survive. One of them is in the banks:
the positive limit of product 0's imaginary sum set to 0 (the synthesized
mux of ``total_im[0]``). No case of the testbench saturated an imaginary
bank part, and ``saturate`` reads only 32 snapshot words. A first new case
(``74c8146``) saturated only product 2 and left the mutant alive. The case
``saturate_imag`` of ``466e18a`` drives all 16 limits, four products with
real and imaginary parts and both signs, each alone in its snapshot word,
and a copy of the RTL with that mutant fails ``+test=saturate``. The release
runs of both levels at ``466e18a`` then said SIGNOFF PASS, with that mutant
caught, and the own scripts passed again.

``make handoff`` on that build wrote every view in 2 minutes without running
the flow. Its first run stopped, as it must, because the rebuilt top had
placed its pins anew and ``doc/pin_order.rst`` still held the old order.
``make pin-order`` refreshed the page, and ``make handoff`` passed, at
``4ca8e7f`` and again at ``466e18a``, with the slice's views within 3.4 ps
of flat timing at every port.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Checks
     - Verdict
   * - ``xsp_slice``
     - 29 passed. Not applicable: ``frozen`` (nothing is frozen),
       ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed
       view is listed), ``levels`` (no hardened block inside), ``faults``
       (no project fault is listed)
     - SIGNOFF PASS
   * - ``xsp_top``
     - 30 passed. Not applicable: ``frozen``, ``antenna``, ``rebuilt``,
       ``faults``
     - SIGNOFF PASS
   * - Own scripts
     - 17 passed, 0 failed: combined IR, scan shift through all 20 chains
       with ``pwr_req`` high in every shift cycle, four-state reset, power
       cycle on the routed netlists, SLVT share, utilization, channels,
       shapes inside the die, flat timing in every mode at SS and FF, and
       the bad-input test of each
     - pass

.. list-table::
   :header-rows: 1

   * - Figure
     - ``xsp_slice``
     - ``xsp_top``
   * - Setup at SS, worst mode
     - +28.0 ps
     - +14.8 ps (``u_slice3/rb_valid`` into ``u_port3``)
   * - Hold at FF, worst mode
     - +7.5 ps
     - +11.6 ps (the dump's write data into a snapshot RAM)
   * - Flat timing of both levels, every mode
     -
     - setup +8.7 ps at SS, hold +8.8 ps at FF
   * - Power on the workload (estimate)
     - 25.77 mW
     - 120.06 mW in all
   * - Static IR drop at peak (estimate)
     - 0.27% (``VDD``, ``VSS``)
     - ``VDD`` 1.58%, ``VDD_SW`` 1.28%, ``VSS`` 1.56%
   * - Both levels added, at 1.25 times peak (limit 3%)
     -
     - ``VDD`` 1.97%, ``VDD_SW`` 1.94%, ``VSS`` 2.29%
   * - Synthesized cells
     - 14,186
     - 17,887
   * - Mutants caught, all and control
     - 29 of 30 and 19 of 20
     - 29 of 30 and 19 of 20
   * - ``frame_cycles``
     - 2,893
     - 2,893

The survivors of the release draws are, in the slice's, a lost reset of
``u_load.accepted`` and a stuck ``~busy`` in ``start_now``, and in the top's,
a stuck ``frame_first`` in a slice's overrun logic and the inverted load
condition of ``u_reg_core.wdata_q``. The README gives the reasons why none
shows at a port of the strip. ``runs/signoff_xsp_slice.txt``
and ``runs/signoff_xsp_top.txt`` hold the two runs' output.

Not run or not judged
---------------------

- DRC ran on 39 of the slice's 192 windows and 233 of the top's 1,162, as
  the command samples them. No other ``--seed`` was run.
- The RAMs have no layout. DRC and LVS take them as black boxes at their LEF
  pins, and the kit has no LVS deck, so LVS traced metal and vias to the
  cells' pins without extracting devices.
- Equivalence and the RTL comparison hold ``scan_en`` at 0 and leave the
  scan outputs out. In the slice, 434 of 6,525 compare points rest on 20,000
  random cycles rather than a proof.
- Crossings were not searched in ``scan_shift``. The reset bypass entry of
  ``scan_shift`` is listed with its reason and not verified.
- Power and IR rest on the RAM estimates of the specification and on a
  simulation without cell delays, so glitch power is left out.
- One set of RC rules serves the slow and the fast corner.
