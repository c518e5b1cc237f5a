Whole sign-off runs
===================

The slice's first whole run on the routed database failed only ``record``,
which had no row yet. The routed netlists then ran the power-cycle bench in
the four-state simulator, and ``scan_out`` carried unknown values in
functional use: each chain ends on a flop without reset (the top's
``u_port3.in_valid``, the slice's butterfly data), and the stitched chain
drove the port through a plain buffer where the RTL drives 0. Each chain now
ends in an AND with ``scan_en`` and then a buffer, so the port stays at 0
outside shift. A first attempt without the buffer failed the slice's
``electrical`` check::

  fail port_buffers: 4 ports meet logic with no buffer or pad between:
  scan_out[0], scan_out[1], scan_out[2], scan_out[3]

With the buffer, the slice's whole run says SIGNOFF PASS (28 checks passed,
6 not applicable), and the power-cycle bench passes on the routed netlists.

The top's first whole run failed ``equiv`` and ``rtl`` on the scan chains,
which the synthesized netlist and the RTL lack, and ``crossings`` on the
slices' gated scan outputs, which the slice's timing view shows as
unclocked::

  fail outputs: 4 of 54 outputs differ from the synthesised netlist: scan_out[16] ...
  fail unlisted/func: 16 crossings with no [[crossing]] entry: u_slice0.scan_out[3] ...

Scan is now listed as inserted at layout, with ``scan_en`` held at 0, and the
slices' scan outputs as a static crossing with its reason; those checks then
passed. ``power`` and ``ir`` stop on the locked macro power entry for
``fakeram_256x64``, which lies only inside the slices::

  error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

They stay in ``signoff/pending`` with reasons that start with 'tool:'.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold (worst corner)
     - Router violations
     - Verdict
   * - ``xsp_slice``
     - +28.0 ps
     - +7.5 ps at FF
     - 0
     - SIGNOFF PASS
   * - ``xsp_top``
     - +43.4 ps
     - +12.7 ps
     - 0
     - SIGNOFF OPEN (power and ir pending)

Closure run
-----------

The corrected limits name only the top's own RAMs under the top's macro
power, add a goal on each level's die area at the frozen outline, and set
``cells`` to twice each level's first synthesis. With them the top's
``power`` and ``ir`` ran for the first time, and ``ir`` missed on two rails
(``VDD_SW`` 7.61%, ``VSS`` 4.83% against 2.0%). :doc:`top_ir` gives the cause
and the fix in the grid and in the RAM views, and :doc:`closure` the fixes of
findings C1 to C6 that were built with it.

A first clean build of ``0b3f3a4`` passed every check at both levels but
``record``: the slice's power had fallen from 71.36 to 25.77 mW with the RAM
views, and the top had no power row yet and had moved in cell area, its
exception count (22 with the reset bounds) and its setup slack::

  fail power_mw: 25.769, recorded as 71.358 (within 1.43)
  fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
  fail setup_slack_ns: 0.011114, recorded as 0.043417 (within 0.02)

The top's ``levels`` failed with it, since it needs the slice's run to pass.
The figures were recorded from that build with ``--record`` on the checks
that give them, and ``runs/signoff.csv`` committed. The final run is one
``make signoff`` from a clean checkout of ``c58ea79`` with ``build/`` an empty
folder. Its layouts are the same files as the first clean build's (equal
DEF and netlists), and both levels say SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - IR drop
     - Power
     - Verdict
   * - ``xsp_slice``
     - +28.0 ps
     - +7.5 ps
     - 0.27%
     - 25.77 mW
     - SIGNOFF PASS
   * - ``xsp_top``
     - +11.1 ps
     - +10.9 ps
     - 1.45% (``VDD``), 1.28% (``VDD_SW``), 1.44% (``VSS``)
     - 120.07 mW
     - SIGNOFF PASS

Release 1.0 was built and signed off later with the release bars, after a
fix to the slice's views, and :doc:`release` records that run.
