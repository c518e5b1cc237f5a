Chip integration
================

Francolin-XSP is delivered as one hard block, ``xsp_top``, a strip of
828.792 by 137.970 um (828.8 by 138.0 um) between the receiver front end to
the north and the control subsystem to the south. It holds four copies of
the hardened slice ``xsp_slice`` (153.576 by 117.990 um) in one row, with
the top region in the middle. Every signal pin is on the north or south
edge, and the supplies come from the chip's bumps through an M8 and M9 mesh
that covers the whole strip. The ports, registers and handshakes are
specified in :doc:`interface`.

A derivative with two slices, ``xsp_duo``, comes in an outline of its own
for chips whose receivers deliver half the sample rate, and is described in
`The two-slice derivative`_.

Outline and pins
----------------

The slices sit 9.990 um above the south edge, between channels of 37 rows
(9.99 um) to the north and south. Positions are measured from the strip's
south-west corner.

.. list-table::
   :header-rows: 1

   * - Part
     - x (um)
     - Orientation
   * - ``u_slice0``
     - 0.000
     - R0
   * - ``u_slice1``
     - 158.112
     - R0
   * - Top region
     - 316.224 to 512.460
     -
   * - ``u_slice2``
     - 517.104
     - MY
   * - ``u_slice3``
     - 675.216
     - MY

The slices route on M1 to M6 and the top on layers up to M7. M8 and M9 carry
only the power mesh. The LEF abstract blocks every layer up to M8 over the
whole outline, so leave those free of chip routing. On M9 it has no blockage,
and every M9 strap is a pin of its supply.

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Pins
     - Count
   * - North
     - receiver front end
     - ``clk_core``, ``smp_valid``, ``smp_data[63:0]``
     - 66
   * - South
     - control subsystem
     - ``clk_reg``, ``rst_core_n``, ``rst_reg_n``, ``reg_req``, ``reg_we``,
       ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``, ``pwr_req``, ``pwr_ack``, ``test_mode``,
       ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - 130

The pins of both edges lie over the top region, and the east and west edges
have none. Every signal pin is on M5. Each clock is placed 1.08 um east of
the middle of the top region on its edge, half a strap pitch off the M5
supply pair. The pin placer places the other pins, so their order can change
when the layout is rebuilt. :doc:`pin_order` lists each edge west to east
with direction, layer and x position, taken from the routed DEF.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff``.
The slice's views serve timing through the hierarchy.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Content
   * - GDS
     - ``xsp_top.gds``, ``xsp_slice.gds``
     - The strip's layout with the four slices merged. The RAMs are empty
       cells.
   * - LEF
     - ``xsp_top.lef``, ``xsp_slice.lef``
     - Abstracts with each occupied layer blocked over the outline. The
       strip's M9 straps are pins of ``VDD``, ``VDD_SW`` and ``VSS``, and the
       slice's supply pins are its M6 straps.
   * - Liberty
     - ``xsp_top_ss.lib``, ``xsp_top_tt.lib``, ``xsp_top_ff.lib`` and the
       same three of ``xsp_slice``
     - Timing models of the functional mode with the clock tree propagated
       and without a driver on the inputs. The slice's views leave
       ``scan_en`` free, so that its scan outputs keep their arcs for shift
       mode. Arcs through RAMs are estimates.
   * - Netlist
     - ``xsp_top.v``, ``xsp_slice.v``
     - Routed netlists with the scan chains stitched.
   * - SPEF
     - ``xsp_top.spef``, ``xsp_slice.spef``
     - One extraction per level, which serves every corner.
   * - SDC
     - ``xsp_top_func.sdc``, ``xsp_top_slices_off.sdc``,
       ``xsp_top_scan_shift.sdc``, ``xsp_slice_func.sdc``,
       ``xsp_slice_scan_shift.sdc``
     - One standalone file per mode, written from the project's constraints
       on the routed level and read back without a warning.
   * - UPF
     - ``xsp_top.upf``
     - Power domains, supplies, isolation and power states.
   * - Pin order
     - ``pin_order.rst``
     - The page :doc:`pin_order`, checked against the strip's LEF.
   * - Timing comparison
     - ``compare/``
     - The strip timed on the slice's views and flat, port by port, at SS
       and FF in every mode.
   * - IR maps
     - ``ir/``
     - Static drop of every rail of both levels, at the measured peak and
       at 1.25 times peak.

Supplies and power states
-------------------------

The strip has three supplies and no power switch on the die. ``VDD`` and
``VDD_SW`` run at one voltage, so there are no level shifters, and no state
is retained.

.. list-table::
   :header-rows: 1

   * - Supply
     - Feeds
     - Switched
   * - ``VDD``
     - the top region, both channels, the clamps, the power sequencer, the
       isolation copies and the five RAMs of the top
     - never
   * - ``VDD_SW``
     - the four slices, at their supply pin ``VDD``
     - by the board regulator, under the chip's power controller
   * - ``VSS``
     - everything
     -

Note that the slice's own views name its supply pin ``VDD``, which the strip
connects to ``VDD_SW``.

The UPF (``xsp_top.upf``) has ``xsp_top`` as its scope.

.. list-table::
   :header-rows: 1

   * - Object
     - Name
     - Content
   * - Power domain
     - ``PD_TOP``
     - the scope, on ``VDD`` and ``VSS``
   * - Power domain
     - ``PD_SLICES``
     - ``u_slice0`` to ``u_slice3``, on ``VDD_SW`` and ``VSS``
   * - Isolation
     - ``iso_slice0_outputs`` to ``iso_slice3_outputs``
     - every output of ``u_slice<n>``, clamped to 0 in the parent on
       ``VDD``, active while ``u_clamp<n>.enable`` is low
   * - Power state table
     - ``xsp_states``
     - the two states below

.. list-table::
   :header-rows: 1

   * - State
     - ``VDD``
     - ``VDD_SW``
     - ``VSS``
   * - ``slices_on``
     - on, 0.63 V
     - on, 0.63 V
     - 0 V
   * - ``slices_off``
     - on, 0.63 V
     - off
     - 0 V

``VDD_SW`` on with ``VDD`` off is not a legal state, so bring ``VDD`` up
before ``VDD_SW`` and take it down after.

The isolation strategies describe clamps that already exist. In the RTL they
are the 288 AND gates of ``u_clamp0`` to ``u_clamp3``, one on each of the 72
outputs of each slice, on ``VDD``. Insert no isolation cells for these
strategies. If your power-intent flow would insert them, map each strategy
onto the existing clamps of its slice. The second input of each clamp is its
slice's enable, ``clamp_enable[n]`` in the RTL::

   clamp_enable[n] = ~u_iso<n>/iso_q | (test_mode & scan_en & pwr_ack)

``u_iso<n>/iso_q`` is the slice's copy of the sequencer's isolation register
``u_power/iso_q`` and equals it in every cycle. The routed netlist names the
four enable nets ``u_clamp0.enable`` to ``u_clamp3.enable``, and the UPF
gives these names as the isolation signals.

The layout tool reads ``flow/power/xsp_top.upf`` into the routed strip and
writes it back, and the written copy is the ``xsp_top.upf`` of the
hand-off. It holds the same domains, supplies, isolation strategy and power
states as the source, without its comments and with the scope given as the
element ``.``. ``make handoff`` fails on any warning or error of that read
or write, on a name in the UPF that the strip lacks, on a cell off its
domain's primary supplies and on any object that the written copy lacks.
The reader itself does not check domain elements or isolation signals, so
the script does. It also traces each strategy's signal through buffers and
inverters and fails unless it reaches every load of its slice's outputs,
and unless each slice has exactly one strategy.

The routed strip keeps the clamps as the RTL draws them. Each slice output
has exactly one load, its clamp, with no buffer and no merged gate between,
and each clamp keeps its instance name and an AND2 cell, so no cell on
``VDD`` sees a slice output unclamped while ``VDD_SW`` is off. ``make
handoff`` checks this structure. Releases 1.0 and 1.1 did not keep it (see
*Changes from release 1.1 to 1.2*). The timing mode ``slices_off`` holds
isolation on at all four copies, so that no path leaves a slice.

Bumps and power grid
--------------------

The bump sites lie on a 50 um grid of 17 columns and 3 rows, centred on the
die, with 16 um pads. The site in column c and row r (both counted from 0 at
the south-west) is centred at x = 14.396 + 50c um and y = 18.985 + 50r um.
Its supply follows one rule.

- ``VSS`` where c + r is even.
- Otherwise ``VDD`` where x lies between 311.688 and 517.104 um, the middle
  from the east edge of ``u_slice1`` to the west edge of ``u_slice2``.
- Otherwise ``VDD_SW`` where c + r leaves 1 when divided by 4, and ``VDD``
  where it leaves 3.

.. list-table::
   :header-rows: 1

   * - Column
     - x (um)
     - Over
     - y = 18.985
     - y = 68.985
     - y = 118.985
   * - 0
     - 14.396
     - ``u_slice0``
     - ``VSS``
     - ``VDD_SW``
     - ``VSS``
   * - 1
     - 64.396
     - ``u_slice0``
     - ``VDD_SW``
     - ``VSS``
     - ``VDD``
   * - 2
     - 114.396
     - ``u_slice0``
     - ``VSS``
     - ``VDD``
     - ``VSS``
   * - 3
     - 164.396
     - ``u_slice1``
     - ``VDD``
     - ``VSS``
     - ``VDD_SW``
   * - 4
     - 214.396
     - ``u_slice1``
     - ``VSS``
     - ``VDD_SW``
     - ``VSS``
   * - 5
     - 264.396
     - ``u_slice1``
     - ``VDD_SW``
     - ``VSS``
     - ``VDD``
   * - 6
     - 314.396
     - gap
     - ``VSS``
     - ``VDD``
     - ``VSS``
   * - 7
     - 364.396
     - top region
     - ``VDD``
     - ``VSS``
     - ``VDD``
   * - 8
     - 414.396
     - top region
     - ``VSS``
     - ``VDD``
     - ``VSS``
   * - 9
     - 464.396
     - top region
     - ``VDD``
     - ``VSS``
     - ``VDD``
   * - 10
     - 514.396
     - gap
     - ``VSS``
     - ``VDD``
     - ``VSS``
   * - 11
     - 564.396
     - ``u_slice2``
     - ``VDD``
     - ``VSS``
     - ``VDD_SW``
   * - 12
     - 614.396
     - ``u_slice2``
     - ``VSS``
     - ``VDD_SW``
     - ``VSS``
   * - 13
     - 664.396
     - ``u_slice2``
     - ``VDD_SW``
     - ``VSS``
     - ``VDD``
   * - 14
     - 714.396
     - ``u_slice3``
     - ``VSS``
     - ``VDD``
     - ``VSS``
   * - 15
     - 764.396
     - ``u_slice3``
     - ``VDD``
     - ``VSS``
     - ``VDD_SW``
   * - 16
     - 814.396
     - ``u_slice3``
     - ``VSS``
     - ``VDD_SW``
     - ``VSS``

That is 26 sites of ``VSS``, 15 of ``VDD`` and 10 of ``VDD_SW``, of which
``u_slice0`` to ``u_slice3`` have 2, 3, 3 and 2.

Your bumps must land on the M9 straps of their own supply under each pad.
Every site has at least one such strap, because the script that writes the
sign-off sources stops on a site without one. The mesh is laid out as
follows, and the strip's LEF gives each M9 strap as a pin.

.. list-table::
   :header-rows: 1

   * - Layer
     - Over a slice
     - Over the middle
   * - M9, vertical
     - ten groups at a 15.34 um pitch, each of six straps 1.5 um wide on a
       2.5 um step, in the order ``VDD_SW``, ``VSS``, ``VDD_SW``, ``VSS``,
       ``VDD_SW``, ``VDD``
     - 31 pairs of ``VSS`` and ``VDD`` straps 1.6 um wide and 2.6 um apart,
       every 6.4 um
   * - M8, horizontal
     - along the whole strip, straps 1.6 um wide on a 2.6 um step in the
       repeated order ``VDD``, ``VDD_SW``, ``VSS``, ``VDD_SW``, ``VSS``,
       ``VDD_SW``, with a ``VDD`` strap in each channel
     - the same straps
   * - M7, vertical
     - a ``VDD_SW`` and ``VSS`` pair every 4.32 um, one pair centred on the
       slice
     - ``VDD`` and ``VSS`` every 8.64 um in the top region, and a pair in
       each gap

The IR drop figures assume each supply is ideal at three points on each of
its straps under a pad, at the site's y and 6 um to either side. The drop of
your bumps, package and board comes on top of the block's budget of 3% per
rail at 1.25 times peak power.

The chip must supply the load below. These are estimates from the release
runs of release 1.1 on the full-rate workload with all
four slices busy, with every RAM counted at the specification's power
estimate.

.. list-table::
   :header-rows: 1

   * - Supply
     - Load (estimate)
   * - ``VDD_SW``
     - 103.1 mW, four slices at 25.77 mW
   * - ``VDD``
     - 17.0 mW, the rest of the 120.06 mW of the whole strip

Power handshake
---------------

The chip's power controller switches ``VDD_SW`` in a four-phase handshake
with the block's power sequencer over ``pwr_req`` and ``pwr_ack``.
:doc:`interface`, section *Power handshake*, specifies it, and
:doc:`plan`, section *Power states*, gives the sequencer's states. Your
controller must act as follows.

.. list-table::
   :header-rows: 1

   * - ``pwr_req``
     - ``pwr_ack``
     - What your controller does
   * - rises
     - low
     - Bring ``VDD_SW`` up, then raise ``pwr_ack`` once it is good.
   * - high
     - high
     - Keep ``VDD_SW`` on and ``pwr_ack`` high.
   * - falls
     - high
     - Remove ``VDD_SW``, then lower ``pwr_ack`` once it is off.
   * - low
     - low
     - Keep ``VDD_SW`` off and ``pwr_ack`` low until ``pwr_req`` rises.
   * - high, 16 ``clk_reg`` cycles after you lowered ``pwr_ack`` on a loss
     - low
     - Take it as a request: bring ``VDD_SW`` up and raise ``pwr_ack`` once
       it is good.

Never remove ``VDD_SW`` or lower ``pwr_ack`` while ``pwr_req`` is high, and
never raise ``pwr_ack`` while ``pwr_req`` is low or before ``VDD_SW`` is
good, except on a loss of ``VDD_SW``. After a loss the block drops
``pwr_req`` within 4 ``clk_reg`` cycles, unless ``rst_core_n`` is low. A
core reset holds the request, and a request that outlives a loss in this
way stays high after the reset as a new request, so your controller must
answer it and not wait for ``pwr_req`` to fall.

``pwr_ack`` must be low at power-on, and ``pwr_req`` is valid from the
second ``clk_reg`` edge after power-on. Before that it shows the start
values of its synchronizer, so ignore it until then.

Sequence
~~~~~~~~

The host starts a power-up by writing ``POWER_UP`` and a power-down by
writing ``POWER_DOWN`` (see :doc:`interface`, section *Commands*). The
sequencer then takes the steps below. Cycles and edges are of ``clk_core``
unless marked.

.. list-table::
   :header-rows: 1

   * - Step
     - When
   * - Request register rises
     - at the edge after the sequencer has seen ``pwr_ack`` and its own
       request low in 32 consecutive cycles
   * - ``pwr_req`` rises at the pin
     - two ``clk_reg`` edges after the request register
   * - Slice clocks start, ``slice_rst`` held
     - at the third edge after ``pwr_ack`` rises at the pin, for 16 cycles
   * - Twiddle load
     - 256 writes into all four slices at once, after ``slice_rst`` falls
   * - Isolation lifted, ``STATUS.ON`` set
     - once the twiddle loader has finished
   * - Isolation raised
     - at the edge that takes ``POWER_DOWN``
   * - Slice clocks stopped, ``slice_rst`` asserted
     - one edge later
   * - Request register falls
     - one edge later again
   * - ``pwr_req`` falls at the pin
     - two ``clk_reg`` edges after the request register
   * - Sequencer back in Off
     - at the third edge after ``pwr_ack`` falls at the pin

``STATUS.PWR_BUSY`` is set from the command to the last step. Isolation thus
rises before ``pwr_req`` falls, and is lifted only after the slices have left
reset and hold their twiddles.

Timing at the pins
~~~~~~~~~~~~~~~~~~

Both signals are timed on ``clk_reg``. ``pwr_req`` comes from the last flop
of a synchronizer in ``clk_reg`` through an OR with ``test_mode``, so it
changes only after a rising edge of ``clk_reg`` and is valid 2.0 ns before
the next one. ``pwr_ack`` is timed as an input that arrives at most 2.0 ns
after a ``clk_reg`` edge, and then passes a two-flop synchronizer into
``clk_core``. Drive ``pwr_ack`` from a flop, because a low pulse that the
synchronizer catches while the slices are powered is taken as a loss of
``VDD_SW``. ``clk_reg`` must run for ``pwr_req`` to change. You can stop
``clk_reg`` while the register port is idle and no handshake is in progress.
A loss of ``pwr_ack`` is still seen then, because ``pwr_ack`` is synchronized
into ``clk_core`` and not captured in ``clk_reg`` first.

Special cases
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - What the block does
   * - ``pwr_ack`` falls while the slices are powered, from the acknowledge
       of a power-up until the request register falls, with ``rst_core_n``
       high
     - At the third or fourth edge after the fall at the pin, as the first
       synchronizer stage takes the fall or misses it, it raises isolation
       and ``slice_rst``, stops the slice clocks and drops its request. A
       running sweep or dump is aborted, the frame timer is cleared,
       ``SNAP_VALID`` is cleared, waiting host reads are released,
       ``STATUS.PWR_LOST`` is set and the sequencer goes to Off. The host
       must write ``POWER_UP`` to use the slices again. The slice outputs
       are not clamped until that edge, and the block's registers can take
       floating values from them in those cycles. The window counts from
       the fall of ``pwr_ack``, so lower ``pwr_ack`` as soon as ``VDD_SW``
       fails. A dump that ends inside the window still latches
       ``SNAP_FLAGS`` and counts in ``SWEEP_COUNT``. After ``PWR_LOST`` take
       ``SNAP_FLAGS`` and the overrun and overflow bits of ``STATUS`` as
       unknown until the next sweep has set ``SNAP_VALID``.
       ``FRAME_CYCLES`` reads 0 after a loss, until the next sweep.
   * - ``pwr_ack`` is slow to rise or to fall
     - The sequencer has no time-out. In a power-up it waits with
       ``PWR_BUSY`` high and ``ON`` low, so the block refuses ``START`` and
       ignores ``POWER_DOWN``. In a power-down it waits for ``pwr_ack`` low,
       and a ``POWER_UP`` written meanwhile is ignored. The host must write
       it again once ``PWR_BUSY`` is low. The testbench's model of your controller
       answers after 400 ``clk_reg`` cycles on the way up and 300 on the
       way down, and takes a request still high 16 cycles after a loss as
       a new one.
   * - ``rst_core_n`` while the slices are on
     - At the first edge at which the reset is active the sequencer
       raises isolation and ``slice_rst`` and stops the slice clocks. The
       request register keeps its value while the reset is asserted and
       falls at the third edge after ``rst_core_n`` rises, since
       ``pwr_ack`` is high. A core reset thus powers the slices down.
       ``PWR_LOST`` is not set, and the host must write ``POWER_UP`` after
       the reset.
   * - ``pwr_ack`` falls during ``rst_core_n``, or before the first
       ``clk_core`` edge after it rises, while the request is high
     - The slices are already isolated and in reset. The request register
       is held, ``PWR_LOST`` is not set, and ``pwr_req`` stays high after
       the reset as a new request, until your controller raises
       ``pwr_ack`` again. It then falls, and a ``POWER_UP`` written
       meanwhile waits for ``pwr_ack`` low.
   * - ``rst_core_n`` during a power-up
     - Neither reset clears the request register. A request that waits for
       its acknowledge stays high through the reset and until ``pwr_ack``
       rises, and then falls, so the handshake is completed and ``pwr_req``
       can be high for a while after the reset.
   * - Power-on
     - The request register comes up with either value and holds it while
       ``rst_core_n`` is low, and ``pwr_req`` follows it from the second
       ``clk_reg`` edge. If it comes up high, ``pwr_req`` stays high until
       ``pwr_ack`` rises, so answer it as an ordinary request. The
       acknowledge synchronizer also comes up with any value, and the
       register ignores it until the reset ends. This needs ``rst_core_n``
       low from the moment ``VDD`` is good, before the first ``clk_core``
       edge, and ``pwr_ack`` low.
   * - ``test_mode`` high
     - ``pwr_req`` is held high, whatever the sequencer does. Your
       controller answers it as usual, so the slices are powered for scan
       shift. The clamps open in shift only once ``pwr_ack`` is high, and
       stay closed in every cycle while ``pwr_ack`` is low.
       When ``test_mode`` falls, ``pwr_req`` follows the request register
       again.

``rst_reg_n`` does not touch the handshake.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Runs
   * - ``clk_core``
     - north, M5
     - 1.0 ns (1.0 GHz)
     - the sample input, the data path, every register and RAM, and the
       slices through one clock gate each
   * - ``clk_reg``
     - south, M5
     - 4.0 ns (250 MHz), or any period up to 7.0 ns
     - the host half of the register port, the ``pwr_req`` synchronizer and
       scan chain 19
   * - both, in scan shift
     -
     - 10 ns (100 MHz)
     - the scan chains

The two clocks are asynchronous, and your constraints must declare them so.
Every crossing between them lies inside the block and passes a two-flop
synchronizer, or is held data qualified by a synchronized flag. Each
crossing is bounded to one ``clk_core`` period without a hold check, except
``pwr_ack``, described below. The constraints use 30 ps of setup and 8 ps of
hold uncertainty, and 5% on-chip variation (10% on the RAMs).

Every budget below counts from the clock edge as it arrives at the block's
registers (their mean arrival), not at the clock pin. Balance your clock
tree to the block's registers. The timing views are written with the clock
tree propagated, so their arcs include its insertion delay. In release 1.0
the ``clk_core`` edge reaches the strip's port registers 513 ps after the
pin on average at SS, 369 ps at TT and 285 ps at FF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``smp_valid``, ``smp_data``
     - ``clk_core``
     - 400 ps
     -
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``clk_reg``
     - 2.0 ns
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     -
     - 2.0 ns
   * - ``pwr_ack``
     - ``clk_reg``
     - 2.0 ns
     -
   * - ``pwr_req``
     - ``clk_reg``
     -
     - 2.0 ns
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``clk_core``
     - 200 ps in ``func`` and ``slices_off``, 2.0 ns in ``scan_shift``
     - the same as the input
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``clk_reg``
     - 200 ps in ``func`` and ``slices_off``, 2.0 ns in ``scan_shift``
     - the same as the input
   * - ``rst_core_n``, ``rst_reg_n``
     - none
     - none, bounded as below
     -
   * - ``test_mode``, ``scan_en``
     - none
     - constant in each mode
     -

The delays in the table are maximums, and every minimum is 0.

The constraints drive every input with a ``BUFx2_ASAP7_75t_R`` and load
every output with 5 fF. The timing views leave the driver out, so your own
driver's delay counts once. ``pwr_ack`` also has a bound of 2.0 ns plus one
``clk_core`` period from its ``clk_reg`` edge to its synchronizer, and keeps
its hold check. The resets have no input delay. Each is held to one
``clk_core`` period from the pin to the first flop of each of its
synchronizers, and through the test bypass, without a hold check, because
both are asynchronous to every clock. ``test_mode`` and ``scan_en`` are 0 in
``func`` and ``slices_off`` and 1 in ``scan_shift``, where ``pwr_ack`` is
also held at 1. Note that ``test_mode`` reaches ``pwr_req``, ``scan_en``
reaches ``scan_out``, and all three reach the clamp enables, through gates
with no flop between. No mode times these paths from ``test_mode`` and
``scan_en``, because both are constant in every mode, and ``pwr_ack`` passes
the clamp enables only in ``scan_shift``, where it is constant too.

Inside the strip each slice assumes that its inputs arrive 600 ps after
``clk_core`` and that its outputs are due 600 ps before the next edge, in
both of its modes.

Resets
------

Each reset passes a two-flop reset synchronizer and one more flop in each
clock domain that it reaches. The synchronizer takes the fall of the pin at
once, and the output changes only at edges of that domain's clock. The logic behind a
synchronizer is reset synchronously, at the edges that the table gives, so
both clocks must run while either reset is low. A transfer at the first edge
after the fall is taken as if the reset had not begun, and is then cleared
with the rest.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Synchronized into
     - Active
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - ``clk_core``, and ``clk_reg`` for the register port
     - in each domain, at every edge from the second after the fall (the
       third when the fall comes less than a setup time before the first)
       to the third after the rise
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles
     - ``clk_reg`` and ``clk_core``
     - as ``rst_core_n``
   * - ``slice_rst`` (inside the strip)
     - 16 ``clk_core`` cycles
     - driven by the power sequencer in every power-up
     - from the second slice clock edge after it rises

The two resets are independent and need no order. At power-on, hold both
low from the moment ``VDD`` is good, before the first clock edge, and for at
least their minimum lengths with both clocks running. Sample beats are dropped while ``rst_core_n`` is low and in
the two ``clk_core`` cycles after it rises. The register port answers no
request while either reset is active. A request raised at least 4
``clk_reg`` cycles after both resets have ended is captured at the first
edge at which ``reg_req`` is high, and :doc:`interface`, section *Register
port*, gives the cases nearer to a reset. What each reset clears is listed
in :doc:`interface`, section *Clocks and resets*.

Scan
----

All flops except those of the reset synchronizers are scan flops
``SDFHx1_ASAP7_75t_R``, stitched into 20 chains by location after placement.
The chains' lengths therefore come from the routed netlist and change when
the layout is rebuilt.

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Chains
     - Shift clock
   * - 4s+3 to 4s
     - the four chains of ``u_slice<s>``
     - ``clk_core``
   * - 18 to 16
     - the top's ``clk_core`` flops, in thirds from west to east
     - ``clk_core``
   * - 19
     - the top's ``clk_reg`` flops
     - ``clk_reg``

Shift with ``test_mode`` and ``scan_en`` high, both resets high and both
clocks at 100 MHz. The scan flop has only an inverted output, so each flop
inverts the chain. A bit comes out of a chain of L flops L shifts after it
went in, inverted when L is odd. Each chain ends in an AND with ``scan_en``
and a buffer, so ``scan_out`` is 0 outside shift.

.. list-table::
   :header-rows: 1

   * - Function
     - With ``test_mode`` high
   * - Clock gates
     - Pass the clock while ``scan_en`` is high, since ``scan_en`` is their
       test enable.
   * - Reset synchronizers
     - Bypassed, so the reset pins act on the flops directly.
   * - Clamps
     - Open while ``scan_en`` and ``pwr_ack`` are high, so the slice chains
       pass once ``VDD_SW`` is on. In capture they follow the isolation
       copies. While ``pwr_ack`` is low they are closed, whatever the copies
       hold.
   * - ``pwr_req``
     - Held high, so the slices stay powered.

After a core reset the slices are off. Raise ``test_mode`` and wait until your
controller has raised ``pwr_ack`` before you shift, because the slice chains
give 0 until then. The flops hold shifted data after shift, the power
sequencer's and the isolation copies' included. To leave test mode, lower
``scan_en``, hold both resets low for at least their minimum lengths with both
clocks running, lower ``test_mode`` and then release the resets. The core
reset puts the sequencer in Off with isolation on at every copy. ``pwr_req``
then follows the request register again, which holds whatever shift left in it
through the reset: a 1 falls at the third ``clk_core`` edge after the resets,
since ``pwr_ack`` is high.

Only shift is constrained and verified. The block has no capture mode
constraints, no test patterns beyond the shift check and no test
compression.

Speed grades
------------

The strip comes in two speed grades. The 1.1 GHz grade runs ``clk_core`` at
0.909 ns at SS. Both
have the same RTL and function, the same outline, pins and pin order
(:doc:`pin_order`), the same bumps and power grid, and the same UPF, so the
chip's floorplan takes either one in the same place. The host sees the same
registers, and a slice still has 4,096 cycles a frame, so the 1.1 GHz grade
takes samples 10% faster.

The grades share no mask layer. Each is a layout of its own at both levels,
so every instance name, scan chain order and spare place differs. Your test program needs each grade's own chain order, from its
netlist, and a metal fix must be derived for each grade on its own spares.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - ``clk_core`` period at SS
     - 1.000 ns
     - 0.909 ns
   * - GDS digest, dates zeroed (``flow/eco/gds_digest.py``), slice
     - ``6a98ace4a028f012...``
     - ``b7b863a6fa425724...``
   * - GDS digest, strip
     - ``776be7ef2ca9dac0...``
     - ``c5c6c43ba3ae3696...``
   * - Scan chains of each slice (bits 4s to 4s+3)
     - 469, 469, 469, 469
     - 469, 469, 469, 470
   * - Scan chains of the top (bits 16 to 19)
     - 1,417, 1,417, 1,418, 92
     - 1,417, 1,418, 1,418, 92
   * - ``clk_core`` insertion delay at the port registers, mean (least to
       most), SS
     - 530.0 ps (515.2 to 536.5)
     - 559.8 ps (531.2 to 565.3)
   * - The same at TT
     - 384.6 ps (371.7 to 392.0)
     - 399.4 ps (382.8 to 405.1)
   * - The same at FF
     - 300.4 ps (287.8 to 307.6)
     - 306.9 ps (295.5 to 312.6)
   * - ``clk_reg`` insertion delay at the port registers, mean, SS, TT, FF
     - 115.6, 79.4, 59.2 ps
     - 113.9, 78.3, 58.4 ps
   * - SLVT share of the instances, strip
     - 0%
     - 3.69% (slice 3.12%, top 5.07%)
   * - Power on the full-rate workload at TT, strip (slice)
     - 119.9 mW (25.71 mW)
     - 131.6 mW (28.21 mW)
   * - Leakage at TT, strip (slice)
     - 9.44 mW (2.20 mW)
     - 9.50 mW (2.20 mW)
   * - Static IR drop at the measured peak, ``VDD``, ``VDD_SW``, ``VSS``
       (top), and the slice's ``VDD``, ``VSS``
     - 0.47%, 1.28%, 1.22%; 0.31%, 0.26%
     - 0.55%, 1.40%, 1.34%; 0.31%, 0.29%

``make handoff`` writes each grade's views, ``build/handoff`` for the
1.0 GHz grade and ``build/grade-1100/build/handoff`` for the 1.1 GHz grade,
each with the GDS, LEF, Liberty, netlists, SPEF, SDC and UPF of this
section's *Views*, and ``port_latency.txt`` with the insertion delays
above. The Liberty, SPEF and SDC differ between the grades, since the
period, the cells and the wiring do. The two LEFs and UPFs describe the
same pins, blockages and supplies. The port registers are the flops that
take an input port or drive an output port (77 on ``clk_core`` and 90 on
``clk_reg`` in both grades), by their clock.

The two-slice derivative
------------------------

Release 1.6 adds ``xsp_duo``, the block with two slices for receivers that
deliver half the sample rate, in an outline of its own. Its slices are the
1.0 GHz grade's ``xsp_slice``, with the same GDS, LEF and Liberty, and its
top is a layout of its own at 1.0 GHz. Its ports, registers, latencies,
clocks, modes and handshakes are the full size's, with the differences that
:doc:`interface` lists under *The two-slice derivative*. In short, the
receivers may deliver a beat every fourth cycle at most, ``FRAMES`` is a
multiple of 2 from 2 to 65536, ``ID`` reads 0x58535002, ``SNAP_FLAGS`` has
bits for slices 0 and 1 only, and there are 12 scan chains. Each slice's
banks take half the frames of a sweep, so use ``PROD_SHIFT`` 16 for a
65,536-frame sweep at full scale, where the full size needs 15.

The block is 471.528 by 137.970 um (65,057 um\ :sup:`2`, 3.4:1), with
``u_slice0`` at x = 0 (R0), the top region from 158.112 to 313.632 um and
``u_slice1`` at x = 317.952 um (MY), 9.990 um above the south edge between
channels of 9.99 um, as in the strip. The layers and the LEF's blockages
follow the strip's rules. The pins keep the full size's edges and groups,
over the top region, with ``scan_in`` and ``scan_out`` 12 bits wide (66 pins
on the north edge and 114 on the south). :doc:`pin_order_duo` gives their
order and places, taken from the routed DEF.

The bumps lie on the same 50 um grid, in 10 columns and 3 rows centred on
the die, so the site in column c and row r is at x = 10.764 + 50c um and
y = 18.985 + 50r um, with the strip's rule: ``VSS`` where c + r is even,
otherwise ``VDD`` between x = 153.576 and 317.952 um, and otherwise
``VDD_SW`` where c + r leaves 1 when divided by 4 and ``VDD`` where it
leaves 3. That gives 15 ``VSS``, 10 ``VDD`` and 5 ``VDD_SW`` sites: two over ``u_slice0``, in
columns 0 and 1, and three over ``u_slice1``, in columns 7 to 9.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``xsp_duo``
   * - GDS digest, dates zeroed (``flow/eco/gds_digest.py``), top with the
       slices merged
     - ``7bb630422dbc98ec...``
   * - GDS digest of its slice
     - ``6a98ace4a028f012...``, the 1.0 GHz grade's
   * - Scan chains of each slice (bits 4s to 4s+3)
     - 469, 469, 469, 469
   * - Scan chains of the top (bits 8 to 11)
     - 1,264, 1,264, 1,265, 92
   * - ``clk_core`` insertion delay at the port registers, mean (least to
       most), SS
     - 444.4 ps (440.5 to 467.3)
   * - The same at TT
     - 317.8 ps (311.0 to 336.7)
   * - The same at FF
     - 246.3 ps (236.8 to 264.0)
   * - ``clk_reg`` insertion delay at the port registers, mean, SS, TT, FF
     - 104.5, 71.6, 53.3 ps
   * - Power on the half-rate workload at TT (each slice)
     - 67.6 mW (25.71 mW)
   * - Static IR drop at the measured peak, ``VDD``, ``VDD_SW``, ``VSS``
       (top), and the slice's ``VDD``, ``VSS``
     - 0.45%, 1.47%, 1.17%; 0.31%, 0.26%

The derivative shares its slice's masks with the 1.0 GHz grade, but its top
has no mask layer, chain order or spare place in common with either grade of
the full size. ``make handoff`` writes its views into
``build/duo/build/handoff`` under the name ``xsp_duo``, with the same set as
the full size's (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of
each mode, UPF, pin order page, IR maps and ``port_latency.txt``). Its port
registers are 75 flops on ``clk_core`` and 90 on ``clk_reg``.

Changes from release 1.6 to 1.7
-------------------------------

Release 1.7 mends three faults of the top's logic, in both grades of the
strip and in the derivative, and lays out each of the three tops anew. The
slices are release 1.5's, which their GDS digests check.

- A fall of ``pwr_ack`` before the request register falls at a power-down is
  now a loss, with ``PWR_LOST`` and ``pwr_req`` low within 4 ``clk_reg``
  cycles. Release 1.6 could keep ``pwr_req`` high after such a fall, until
  your controller raised ``pwr_ack`` again.
- Each reset now reaches the logic only at edges of its domain's clock, from
  the second edge after the pin falls to the third after it rises, one edge
  later on release than before (*Resets* above). Release 1.6 could leave the
  register port's host half or the window's word 0 wrong when a core reset
  fell just before an edge.
- ``clk_reg`` may run at any period up to 7.0 ns.

No pin, port, mode or timing budget changes, and the UPF is unchanged. The
strip keeps release 1.4's outline, pins and pin order, which its sign-off
checks, but every cell, wire, scan chain order and spare place of the tops
is new, so the tops' netlists, SPEF, GDS, LEF and Liberty are written again
and a metal fix must be derived on the new layouts. The metal-only change of
release 1.4 no longer applies.

Changes from release 1.3 to 1.4
-------------------------------

Release 1.4 fixes two faults of the strip's function, as a change of its
metal layers alone. The slice is release 1.3's, which its GDS digest checks.

- A loss of ``pwr_ack`` now clears the frame timer, so ``FRAME_CYCLES``
  reads 0 after a loss until the next sweep. Release 1.3 could leave a count of the aborted sweep, or an
  unknown value taken from the unclamped slice outputs, in ``FRAME_CYCLES``.
  A power-down after ``POWER_DOWN`` keeps ``FRAME_CYCLES`` as before. The
  host must treat a ``FRAME_CYCLES`` of 0 after ``PWR_LOST`` as no result.
- In ``test_mode`` with ``pwr_ack`` low, every clamp is now closed, in shift
  and in capture, whatever the isolation copies hold. Release 1.3 let the
  clamps follow the copies, which hold chain data in test mode, so a clamp
  could open with ``VDD_SW`` off. Your test program may now run the strip's
  chains with the slices unpowered. The slice chains still need ``pwr_ack``
  high, as before.
- The slice outputs stay unclamped for three or four ``clk_core`` edges after
  ``pwr_ack`` falls, as the first synchronizer stage takes the fall or
  misses it. Earlier notes said three. The hardware is unchanged in this
  respect.

No pin, port, mode or timing budget changes, and the UPF is unchanged: the
power intent names the same isolation signals ``u_clamp0.enable`` to
``u_clamp3.enable``, which the new gates now drive. The strip's base layers
(every cell, fill and tap in its place) and its clock tree are release
1.3's. Only wiring and vias change, on 10 spare cells of the 1.3 clusters and
51 pins, so the masks of the metal and via layers change and no other. The
strip's netlist, SPEF, GDS, LEF and Liberty are written again from the new
layout. Its netlist holds the same instances as release 1.3's with new
connections and 10 new nets, so tools that compare netlists by instance
name see only those.

Changes from release 1.2 to 1.3
-------------------------------

Release 1.3 adds spare cells to both levels and changes no function. The RTL
is release 1.2's, and both final netlists are equivalent to it once the
spares are set aside.

- Each slice carries 10 clusters of spare cells (170 cells) on ``VDD_SW``,
  and the strip 26 clusters (442 cells) on ``VDD``. Every spare input is tied
  low by its cluster's ``TIELOx1``, and every spare output is open but the
  spare flop's. The netlists, the GDS and the SPEF hold them, and the power
  figures include their leakage.
- Each cluster has one spare scan flop, clocked from the tree and stitched
  into a chain, so the chains are longer. Release 1.2's strip also left 77
  flops off the chains, which release 1.3 scans. The strip's chains 16 to 19
  now hold 1,416, 1,417, 1,417 and 90 flops, and each slice chain 469.
- Both levels are placed and routed again by the full flow, so their GDS
  differ from release 1.2's. The strip's power grid gains one pair of M7
  stubs in each channel over each slice, which joins the channel rows to
  the M8 straps there.

No pin is added, removed or moved. The strip's pins are placed from
:doc:`pin_order`, which is release 1.2's page, so both neighbours keep the
order and positions of release 1.2. The slice's pins are unchanged. Every view
of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC and UPF) is written from
the new layouts. The UPF is unchanged, since the spares of the strip are on
the always-on supply and those of a slice inside its switched domain.

Changes from release 1.1 to 1.2
-------------------------------

Release 1.2 lays the strip out again, so that it keeps the slice output
clamps as the RTL draws them, and gives each slice its own clamp enable.

- Each slice's 72 clamps have their own enable, driven by a copy of the
  sequencer's isolation register next to them. Isolation rises and falls at
  the same ``clk_core`` edges as in release 1.1.
- In ``test_mode`` the clamps open only in scan shift with ``pwr_ack``
  high. Release 1.1 opened them as soon as ``test_mode`` rose, before
  ``VDD_SW`` had ramped. Your test program must raise ``pwr_ack``, that is
  power the slices, before it shifts. In shift with ``pwr_ack`` low the
  clamps follow the isolation copies, which then hold chain data, so never
  shift with ``VDD_SW`` off.
- A loss of ``VDD_SW`` leaves the slice outputs unclamped until the third
  ``clk_core`` edge after ``pwr_ack`` falls, as in release 1.1 (see *Power
  handshake*).
- The UPF names four isolation strategies, one per slice, with the
  isolation signals ``u_clamp0.enable`` to ``u_clamp3.enable``, in place of
  ``iso_slice_outputs`` on ``clamp_enable``. Its domains, supplies and power
  states are unchanged.
- The mode ``slices_off`` holds isolation on at the four copies, and
  ``scan_shift`` also holds ``pwr_ack`` at 1.

No pin is added or removed, and every pin keeps its edge, layer and
timing. The top is placed and routed again by the full flow, not by an ECO,
so the pins of each edge were placed again too: their order and positions
along the north and south edges changed, and :doc:`pin_order` gives the new
ones for both neighbours. Every view of the strip (GDS, LEF, Liberty,
netlist, SPEF, SDC and UPF) is written from the new layout. The slice keeps the layout of release 1.0,
which its GDS digest checks.

Changes in release 1.1
----------------------

Release 1.1 changes the power sequencer's request register and nothing
else that you connect to.

- At power-on, ``pwr_req`` no longer rises and falls without ``pwr_ack``. A
  request that comes up high stays high until ``pwr_ack`` rises.
- With the slices on, the request register now falls at the third
  ``clk_core`` edge after ``rst_core_n`` rises, and ``pwr_req`` two
  ``clk_reg`` edges later, where 1.0 dropped the request in the reset's
  first cycle. ``VDD_SW`` thus stays on for the reset's length while the
  slices are isolated and in reset.
- A loss of ``pwr_ack`` during ``rst_core_n`` leaves ``pwr_req`` high after
  the reset as a new request, which your controller must answer (see
  *Power handshake*).
- ``rst_core_n`` must be low from the moment ``VDD`` is good, and
  ``pwr_ack`` low at power-on.

The pins, their order, the outline, the slices, the clock tree and every
cell and wire of release 1.0 are unchanged but for seven gates added and
four removed next to ``u_power``, 26 nets routed again, and the net
``clamp_enable`` named as in the RTL. The GDS, the strip's LEF and
Liberty, the netlist, the SPEF and the SDC are written again from the new
layout, the slice's views and GDS are release 1.0's, and the UPF is the
layout tool's written copy.

Figures and estimates
---------------------

The figures below are the 1.0 GHz grade's and come from the sign-off runs of
release 1.7.
The RAMs have a typical timing view only (0.7 V, 25 C), used at every corner
with a 10% derate, and their power is the specification's estimate. Every
figure that rests on them, or on the slice's abstract in place of its
layout, is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Basis
   * - Setup at SS (0.63 V, 100 C)
     - slice +35.3 ps, strip +40.5 ps, flat +28.0 ps
     - Estimate on paths through RAMs. The strip's figure is timed with the
       slice's Liberty view, the flat one across the hierarchy.
   * - Hold at FF
     - slice +3.8 ps, strip +10.0 ps, flat +3.9 ps
     - as setup. The slice's worst hold is a scan link from a spare flop.
   * - Power on the workload
     - 25.71 mW a slice, 119.92 mW in all
     - Estimate. RAMs at the specification's figures, switching activity
       from a simulation without delays, so glitch power is left out.
   * - Static IR drop at the measured peak, the strip's share of 2.0%
     - ``VDD`` 0.47%, ``VDD_SW`` 1.28%, ``VSS`` 1.22%
     - Estimate. Rests on the power above, and each slice draws its current
       from the middle of its supply pins.
   * - Static IR drop inside a slice, share of 0.4%
     - 0.31% on ``VDD`` (the chip's ``VDD_SW``) and 0.26% on ``VSS``
     - Estimate, as above.
   * - Both levels added, at 1.25 times peak, limit 3%
     - ``VDD`` 0.59%, ``VDD_SW`` 1.99%, ``VSS`` 1.86%
     - Estimate, as above.

The drop percentages are relative to 0.7 V. The run records *Release 1.0*,
*Release 1.1*, *Release 1.3*, *Release 1.4*, *Release 1.7* and *IR drop maps* give the reports and the
maps, and *Slice views against flat timing* compares the slice's views with
flat timing port by port.

What the block does not check or provide
----------------------------------------

- The RAMs have no layout. The GDS holds them as empty cells, and DRC and
  LVS take them as black boxes at their LEF pins.
- DRC was sampled, on 39 of 192 windows of the slice and 233 of 1,162 of the
  strip. Markers in rules that the kit's stock blocks also break were not
  judged.
- The kit has no LVS deck and no antenna rules. LVS traced the metal and
  vias to the cells' pins and extracted no devices, and antennas were not
  checked.
- One set of RC rules serves the slow and the fast corner.
- IR drop is static only, with ideal sources at the bumps.
- Scan covers shift only. The equivalence and RTL comparisons hold
  ``scan_en`` at 0 and leave the scan outputs out.
- The block provides no bumps, pads, power switch, clock source or test
  controller.
