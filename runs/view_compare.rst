Slice views against flat timing
===============================

Sign-off times the strip with each of its four slice copies as one cell of
the slice's Liberty view, at SS and FF with 5% on-chip variation, in every
mode. ``flow/handoff/compare_views.sh``, which ``make handoff`` runs, compares
that timing with flat timing of both routed netlists, with every copy
annotated by the slice's own parasitics, and fails where the views are
optimistic. Its first run found that the views had no arc at ``scan_out``,
so in ``scan_shift`` no path out of a slice was timed at the top. The views
now keep those arcs, and on the release build every slice port agrees with
flat timing to within 4.1 ps, and the views are optimistic by at most 3.4 ps.

How the comparison runs
-----------------------

For each mode at SS and FF the script times the strip twice with
``flow/handoff/compare_views.tcl``, once on the slice's view and the strip's
parasitics and once flat, in the layout tool's timer on four threads. It
writes a CSV for each session, ``summary.txt`` and the paths through the
most optimistic port of each group into ``build/handoff/compare``. On the
release build the 12 sessions took 95 s.

A port's slack is the worst slack of the paths through it. On the view the
slice's pin is a leaf and has its own slack. Flat, an input takes the worst
slack of its loads inside the copy, and an output that of its loads outside
it. Every session checks this against ``find_timing_paths -through`` on the
first bit of each port group of ``u_slice0`` and ``u_slice3`` and fails on a
difference over 0.05 ps. The clock port is not compared, because flat its
loads carry the slack of every path inside the slice.

The strip's port budgets count from the register nearest the mean clock
arrival of its registers. Sign-off and the view session leave the slices
out of that mean because they are macros, so the flat session does too.
Counted in, the slices' registers move the reference 23 ps later at SS, and
``scan_in`` then looked 22 to 24 ps optimistic. Note that ``make check-flat``
counts them, so its ``scan_shift`` setup differs from sign-off's.

The script fails where only the flat netlist times a port, or where the
view's slack exceeds the flat slack by more than 5 ps. The views split each
port net at the pin, which moves the slack by up to about 4 ps either way.

First run: no arc at scan_out
-----------------------------

On the signed-off databases of commit ``c58ea79`` and their views the script
failed in ``scan_shift`` at both corners::

  optimistic: scan_shift SS setup at u_slice3/scan_out[3]: only the flat netlist times it
  optimistic: scan_shift FF hold at u_slice3/scan_out[3]: only the flat netlist times it
  FAIL the slice's views are optimistic at 4 port groups
  12 passed, 1 failed in 73 s

The views were written from the slice's functional constraints, which hold
``scan_en`` at 0. Each ``scan_out`` is driven through an AND with ``scan_en``,
so the timer saw a constant and wrote no timing group for the pin. Flat, the
shortest of those paths was 75.7 ps of hold at FF, from ``u_slice2``'s last
scan flop through its clamp to the strip's ``scan_out[11]``. Every other
port agreed within 3.4 ps.

``flow/slice/views.tcl`` now lifts the case analysis on ``scan_en`` after
reading the constraints. In ``func`` the views then also time ``scan_out``
paths that the AND holds at 0, which is pessimistic and costs nothing at the
worst slack. The top's synthesis and repair now see the sixteen scan paths
from the slices to the south pins, so the rebuilt top has 17,887 synthesized
cells instead of 17,453 and 3,944 instead of 3,743 um2 of placed cells. Its
sign-off then failed ``crossings`` on the static entry that had listed the
slices' scan outputs as unclocked, which matched nothing any more, and the
entry was dropped.

Four other suspects were ruled out on the databases of the first run, with
trial views written by a copy of ``flow/slice/views.tcl``:

- Derates. The view's checks carry the slice's 5% (10% on its RAMs). Its
  delay arcs are written without it, and the strip applies its own once.
  Views written with the derates set to 1 made the inputs 15 to 22 ps
  optimistic at SS.
- ``set_load``. Views written with no load on the outputs were identical.
- Clock-to-output at FF. Each corner's view is written in its own session,
  and the FF outputs differed from flat as the SS ones did.
- The clock port's latency. The strip's own paths agree to 0.01 ps.

Release build
-------------

The table gives the worst slack over every path of the release build of
commit ``c0a7803``: sign-off's, which times the slices by their views, and
flat (``make check-flat``). Two effects make up the difference. The worst
flat paths at FF and the worst flat hold at SS lie inside a slice, which
the view leaves to the slice's own sign-off (setup into a bank RAM's write
data, hold into the twiddle RAM's address and into a readback scan input).
The rest is the timer. Sign-off extracts its own parasitics, and the flat
check reads the flow's, so the strip's path into ``u_dump.wdata_q[119]``
has 23.3 ps of setup at SS in sign-off's ``slices_off`` and 8.7 ps flat.
In ``scan_shift`` the flat check's other reference for the port budgets adds
to it.
The comparison script times both views in one timer on one extraction,
and over the paths that pass the strip's own cells or outputs its view and
flat sessions agree to 0.01 ps in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, sign-off / flat (ps)
     - Hold, sign-off / flat (ps)
   * - ``func``
     - SS
     - 14.8 / 8.7
     - 32.4 / 31.2
   * - ``func``
     - FF
     - 350.0 / 338.0
     - 11.6 / 8.8
   * - ``slices_off``
     - SS
     - 23.3 / 8.7
     - 32.4 / 31.2
   * - ``slices_off``
     - FF
     - 350.0 / 338.0
     - 11.6 / 8.8
   * - ``scan_shift``
     - SS
     - 7191.3 / 7132.4
     - 32.4 / 31.2
   * - ``scan_shift``
     - FF
     - 7564.2 / 7526.7
     - 11.6 / 8.8

Through the slice ports, the view's slack minus the flat slack over all
four copies and all three modes, so a positive figure is optimism of the
view. The outputs are untimed in ``slices_off`` in both, because the clamps
hold them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``in_data``, ``in_valid``, ``in_first``, ``tw_*``, ``slice_rst``
     - -0.4 to +0.9
     - -1.2 to +0.3
     - -0.4 to +0.9
     - -1.1 to +0.4
   * - ``ctl_*``
     - -2.5 to +0.9
     - -1.1 to +2.3
     - -2.2 to +0.8
     - -1.1 to +2.2
   * - ``rb_*``, ``sts_*``
     - -4.1 to -0.6
     - +0.1 to +3.4
     - -3.0 to -0.2
     - 0.0 to +2.5
   * - ``scan_in``
     - -0.7 to +0.9
     - -1.1 to +0.5
     - -0.4 to +0.9
     - -1.1 to +0.4
   * - ``scan_out`` in ``scan_shift``
     - -2.1 to -0.8
     - -0.6 to +1.2
     - -1.7 to -0.2
     - -0.2 to +0.9

The residue is the split of each port net. Flat, the slice's port buffer
drives the slice's and the strip's wire as one net. The view lumps the
slice's part into its arc and the pin's capacitance, so the strip's driver
or load sees another slew, and setup and hold move together. The smallest
hold through a slice port is 49.4 ps at FF (``tw_data`` into ``u_slice3``),
so the 3.4 ps leave the strip's hold intact.

Not run
-------

The TT view, the LEF and the views' pulse width and period checks were not
compared. The script's sessions use the layout flow's parasitics and the
layout tool's timer, not sign-off's extraction and timer, so its view
figures differ slightly from sign-off's. Crosstalk was not modelled.
