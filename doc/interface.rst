Francolin-XSP interface
=======================

Francolin-XSP takes baseband samples from two receivers on its north edge,
and you control it and read its averaged AM and PM cross-spectra over a
register port on its south edge. This page gives every port, register and
handshake that you see from outside, and the outcome wherever two requests
meet on one address or resource. The data path's arithmetic is given in
:doc:`datapath`, which the reference model follows bit for bit.

Clocks and resets
-----------------

``clk_core`` (1.0 ns) runs the sample input, the data path, every register
and memory, and the slices. ``clk_reg`` (4.0 ns) runs only the host side of
the register port and the last stages of the power request. The two clocks
are asynchronous. ``clk_reg`` may run at any period from 4.0 to 7.0 ns.

Each reset reaches the logic of a clock domain through a two-flop reset
synchronizer in that domain, which takes the fall of the pin at once and its
rise after two edges, and a third flop that passes the synchronizer's state
on at the next edge, so the output changes only at edges of its own clock.
The logic behind it is reset synchronously, and the reset is active at every
edge from the second edge after the pin falls (the third when the fall comes
less than a setup time before the first) to the third edge after the pin
rises. The clock of that domain must run while the reset is low. A transfer at the first
edge after the fall is taken as if the reset had not begun, and is then
cleared with the rest.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - Every register in the core, the sweep, the dump, the snapshot's
       valid flag, the power sequencer (slices isolated, in reset and
       with their clocks stopped) and the core half of the register
       handshake. Through a synchronizer into ``clk_reg`` it also
       withdraws a waiting access and holds off new ones while the core
       is in reset. The power request
       register keeps its value while the reset is asserted.
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles
     - The host half of the register handshake and, through a
       synchronizer into ``clk_core``, its core half. A waiting access is
       dropped and never executed. Nothing else in the core changes.
   * - ``slice_rst``
     - 16 ``clk_core`` cycles (``SLICE_RST_CYCLES``)
     - Everything in one slice. The power sequencer drives it, with the
       slice clock running, during every power-up.

No port accepts a transfer while the logic behind it is in reset. Sample
beats are dropped while ``rst_core_n`` is low and in the three cycles
after it rises. ``reg_req`` is not answered while either reset is active, and an
access that is held through a reset is answered as described under
`Register port`_.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock and timing
     - Edge
   * - ``clk_core``
     - in
     - 1
     - clock, 1.0 ns
     - north, centre
   * - ``smp_valid``
     - in
     - 1
     - ``clk_core``, 400 ps input delay
     - north
   * - ``smp_data``
     - in
     - 64
     - as ``smp_valid``
     - north
   * - ``clk_reg``
     - in
     - 1
     - clock, 4.0 ns
     - south, centre
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous assert, active low
     - south
   * - ``rst_reg_n``
     - in
     - 1
     - asynchronous assert, active low
     - south
   * - ``reg_req``, ``reg_we``
     - in
     - 1 each
     - ``clk_reg``, 2.0 ns
     - south
   * - ``reg_addr``
     - in
     - 16
     - ``clk_reg``, 2.0 ns
     - south
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``, 2.0 ns
     - south
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``, 2.0 ns
     - south
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``, 2.0 ns
     - south
   * - ``pwr_req``
     - out
     - 1
     - ``clk_reg``, 2.0 ns
     - south
   * - ``pwr_ack``
     - in
     - 1
     - ``clk_reg``, 2.0 ns, synchronized
     - south
   * - ``test_mode``
     - in
     - 1
     - static, 0 in functional use
     - south
   * - ``scan_en``
     - in
     - 1
     - shift mode only, 0 in functional use
     - south
   * - ``scan_in``
     - in
     - 20
     - ``clk_core`` in shift (bit 19 ``clk_reg``), 2.0 ns
     - south
   * - ``scan_out``
     - out
     - 20
     - ``clk_core`` in shift (bit 19 ``clk_reg``), 2.0 ns
     - south

Scan bits 4s+3 to 4s are the four chains of slice ``u_slice<s>``, and bits
19 to 16 are the top's chains, of which bit 19 holds the ``clk_reg`` flops.
The slice chains pass their clamps in the top in shift with ``pwr_ack``
high, and in capture each clamp follows its isolation copy, so both values of
every enable can be tested. In ``test_mode`` with ``pwr_ack`` low every clamp
is closed and drives 0, whatever the copies hold and in every cycle of shift
and capture, so you can run the top's chains with ``VDD_SW`` off. In the RTL
``scan_out`` is driven low and the chains are stitched after placement.

Sample bus
----------

A beat is a cycle of ``clk_core`` with ``smp_valid`` high. ``smp_data``
holds receiver 0 in bits 31:0 and receiver 1 in bits 63:32, each with I in
its low 16 bits and Q in its high 16 bits, as two's complement numbers.
There is no back-pressure.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``smp_valid`` high in the cycle after a cycle with ``smp_valid`` high
     - Protocol error: the beat is dropped, ``PROTO_COUNT`` counts it and
       ``STATUS.PROTO_ERR`` is set. This holds whether or not the previous
       beat was itself dropped, and whether or not a sweep runs. A beat
       dropped by ``rst_core_n`` does not count as the previous beat.
   * - A beat while no sweep runs
     - Dropped without error.
   * - A beat in a sweep
     - Accepted. The beats of a sweep are numbered n = 0, 1, ... from the
       first beat accepted after the start, and frame f is beats 512f to
       512f + 511.
   * - The start command and a beat near it
     - The order is free: a beat is taken as beat 0 if it reaches the
       capture register after the start has taken effect. Because the
       carrier ramp is loaded from beat 0 itself, the result does not
       depend on which beat that is.

Register port
-------------

The port is a four-phase handshake in ``clk_reg``. You raise ``reg_req``
with ``reg_we``, ``reg_addr`` and ``reg_wdata`` already valid, and hold all
four until ``reg_ack`` rises. The block then drives ``reg_rdata`` (0 for a
write) and raises ``reg_ack``, and ``reg_ack`` falls at the first ``clk_reg``
edge at which ``reg_req`` is low. You must not raise ``reg_req`` again while
``reg_ack`` is high. Addresses are word addresses of 32-bit registers.

The port captures ``reg_we``, ``reg_addr`` and ``reg_wdata`` once per
access, at the capture edge. This is the first rising edge of ``clk_reg``
at which ``reg_req`` is high, the port is idle, neither reset is active and
the core's done flag of the previous access has been seen low. When
``reg_req`` rises at least 4 ``clk_reg`` cycles after the previous
``reg_ack`` fell and at least 4 ``clk_reg`` cycles after both resets have
ended, the capture edge is the first edge at which ``reg_req`` is high. Changes to the three inputs after
the capture edge do not affect the access. ``reg_rdata`` changes only at
the edge at which ``reg_ack`` rises, and at ``rst_reg_n``, which clears it.

Inside, the access is handed to ``clk_core`` as held data behind a two-flop
synchronizer, executed there, and its done flag and read data come back the
same way. ``reg_ack`` rises at most 8 ``clk_reg`` cycles after the capture
edge, unless a snapshot read waits for a dump.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``rst_reg_n`` while an access waits or runs
     - The access is dropped, in both halves. ``reg_ack`` is low after the
       reset. After it the port raises no new request into the core until
       it has seen the core's done flag low, so a stale done is never
       taken for a new access. An access that the core had already
       executed stays executed.
   * - ``rst_core_n`` while an access waits or runs
     - The core half returns to idle with its done flag low and keeps its
       read data. An access whose done flag the host half sees before it
       sees the core reset is acknowledged with the read data of that
       access. Otherwise the host half withdraws the access and starts no
       new one until the core has left reset, so nothing is executed while
       the core is in reset. If ``reg_req`` is still high once the core has
       left reset, the port takes it as a new access, with a new capture
       edge, and acknowledges it after executing it on the reset state. If
       ``reg_req`` falls during the reset, the access is never acknowledged,
       and it is executed only if the core took it before its reset became
       active. An access that the core had executed just before the reset
       may thus be executed twice. Every register write is idempotent, and a repeated
       ``START`` or ``POWER_UP`` is refused or ignored as the register table
       says.
   * - ``rst_core_n`` while ``reg_ack`` is high
     - ``reg_ack`` stays high until ``reg_req`` falls, since the access
       was completed before the reset.
   * - ``reg_req`` raised in the first ``clk_reg`` cycle after either
       reset ends
     - Taken once the core has left reset, executed once and
       acknowledged as usual.
   * - An access to an address that is not in the map
     - Acknowledged. A read returns 0 and a write changes nothing.

Register map
------------

Registers not listed below, in 0x0000 to 0x00FF and elsewhere, read as 0.
Bits not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x58535001
     - Block identifier.
   * - 0x0001
     - ``CMD``
     - WO
     - 0
     - Commands, one per bit, acted on at the write: 0 ``START``, 1
       ``POWER_UP``, 2 ``POWER_DOWN``, 3 ``CLEAR``. Reads 0. Several bits
       in one write are taken in the order ``CLEAR``, ``POWER_DOWN``,
       ``POWER_UP``, ``START``, each against the state that the earlier
       ones left.
   * - 0x0002
     - ``CONFIG``
     - RW
     - 0
     - Bits 4:0 ``PROD_SHIFT``, bit 8 ``SNAP_ACCUM``. Both are sampled at
       ``START`` and held for that sweep and its dump.
   * - 0x0003
     - ``FRAMES``
     - RW
     - 4
     - Bits 16:0: frames in a sweep. ``START`` is refused unless the value
       is a multiple of 4 from 4 to 65536. Sampled at ``START`` and held for
       that sweep.
   * - 0x0004
     - ``STATUS``
     - RO
     - see bits
     - See `Status bits`_.
   * - 0x0005
     - ``SWEEP_COUNT``
     - RO
     - 0
     - Completed dumps since ``rst_core_n``, modulo 2^32.
   * - 0x0006
     - ``PROTO_COUNT``
     - RO
     - 0
     - Sample protocol errors, bits 15:0, saturating at 0xFFFF. Cleared by
       ``CLEAR``.
   * - 0x0007
     - ``FRAME_COUNT``
     - RO
     - 0
     - Frames dealt in the running or last sweep, bits 16:0. A frame
       counts once its last beat has been dealt. A loss of ``pwr_ack``
       leaves the frames dealt before it.
   * - 0x0008
     - ``SNAP_FLAGS``
     - RO
     - 0
     - Bits 3:0 overflow and bits 7:4 overrun of slices 0 to 3, latched
       from the slices at the end of each dump (ORed into the old value
       when that dump accumulated). They stay valid after the slices are
       powered down.
   * - 0x0009
     - ``FRAME_CYCLES``
     - RO
     - 0
     - The largest number of ``clk_core`` cycles, over the frames of the
       last sweep, from the cycle in which the top deals a frame's last
       beat to the cycle in which it sees that slice idle again. Cleared
       at ``START`` and by a loss of ``pwr_ack``. A power-down after
       ``POWER_DOWN`` keeps it.
   * - 0x0010, 0x0011
     - ``A_NOM0``, ``A_NOM1``
     - RW
     - 0
     - Bits 16:0: nominal amplitude of receiver 0 and 1, in the CORDIC's
       magnitude units (gain included).
   * - 0x0012, 0x0013
     - ``FREQ0``, ``FREQ1``
     - RW
     - 0
     - Carrier phase step per beat, a full turn being 2^32.
   * - 0x0014, 0x0015
     - ``PHASE0_0``, ``PHASE0_1``
     - RW
     - 0
     - Phase added to the measured phase of beat 0 when the carrier ramp
       is loaded, a full turn being 2^32.
   * - 0x0100 to 0x01FF
     - ``WINDOW``
     - RW
     - none
     - Word j holds window coefficients w[2j] in bits 15:0 and w[2j+1] in
       bits 31:16, unsigned Q1.15. The table lies in a macro, holds no
       defined value until written and keeps its words through both resets.
   * - 0x1000 to 0x1FFF
     - ``SNAPSHOT``
     - RO
     - none
     - Word w of bin k of product p at 0x1000 + 0x400 p + 4 k + w. Words
       0 and 1 are the low and high halves of the 64-bit real part, words
       2 and 3 those of the imaginary part. Products are 0 AM-AM, 1 PM-PM,
       2 AM-PM, 3 PM-AM. Writes are acknowledged and ignored. Contents
       are undefined until the first dump after ``rst_core_n``.

Writes to ``A_NOM``, ``FREQ`` and ``PHASE0`` take effect for the samples
that reach the conditioning stage after the write. During a sweep, which
sample first uses the new value is free.

Status bits
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Reset
     - Meaning
   * - 0
     - ``ON``
     - 0
     - Slices powered, out of reset, twiddles loaded and isolation lifted.
   * - 1
     - ``PWR_BUSY``
     - 0
     - A power-up or power-down is in progress.
   * - 2
     - ``SWEEP``
     - 0
     - A sweep runs: from ``START`` until every slice has finished its
       last frame.
   * - 3
     - ``DUMP``
     - 0
     - The dump runs.
   * - 4
     - ``SNAP_VALID``
     - 0
     - The snapshot holds a complete dump. Cleared when a dump starts and
       when one is aborted.
   * - 5
     - ``START_REFUSED``
     - 0
     - Sticky: a ``START`` was refused. Cleared by ``CLEAR``.
   * - 6
     - ``PDOWN_REFUSED``
     - 0
     - Sticky: a ``POWER_DOWN`` was refused. Cleared by ``CLEAR``.
   * - 7
     - ``PROTO_ERR``
     - 0
     - Sticky: a sample protocol error occurred. Cleared by ``CLEAR``.
   * - 8
     - ``PWR_LOST``
     - 0
     - Sticky: ``pwr_ack`` fell while the slices were powered. Cleared by
       ``CLEAR``.
   * - 9
     - ``OVERRUN``
     - 0
     - OR of the overrun bits of ``SNAP_FLAGS``.
   * - 10
     - ``OVERFLOW``
     - 0
     - OR of the overflow bits of ``SNAP_FLAGS``.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Taken when
     - Otherwise
   * - ``START``
     - ``ON`` is 1, no sweep or dump runs and ``FRAMES`` is valid. Clears
       ``FRAME_COUNT`` and ``FRAME_CYCLES`` and samples ``CONFIG``.
     - Refused: ``START_REFUSED`` is set and nothing else changes.
   * - ``POWER_UP``
     - The slices are off and no power-down is in progress.
     - Ignored.
   * - ``POWER_DOWN``
     - ``ON`` is 1 and no sweep or dump runs.
     - Refused: ``PDOWN_REFUSED`` is set. While the slices are off,
       powering up or powering down it is ignored.
   * - ``CLEAR``
     - Always.
     - Clears bits 5 to 8 of ``STATUS`` and ``PROTO_COUNT``.

Sweep and dump
--------------

A sweep deals frame f to slice f mod 4, and the first four frames are each
slice's first of the sweep, which overwrites its accumulator banks. When
the last frame's last beat has been dealt and every slice has finished, the
top reads product p of bin k from all four slices at once, adds the four
64-bit sums and writes the snapshot, then increments ``SWEEP_COUNT``,
latches ``SNAP_FLAGS`` and sets ``SNAP_VALID``. A dump adds the previous
snapshot only when ``SNAP_ACCUM`` was set at ``START`` and ``SNAP_VALID``
was 1 when the dump began.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Host read of the snapshot while a dump runs
     - The read waits until the dump ends or is aborted, then returns the
       snapshot word.
   * - Host write or read of the window while a sweep runs
     - Both are served. The data path has priority on the macro, which it
       needs at most every second cycle, so a host access waits at most
       two cycles. A coefficient written during a sweep is used by the
       samples windowed after the write; which sample first uses it is
       free.
   * - ``START`` while a sweep or dump runs, or while ``ON`` is 0
     - Refused with ``START_REFUSED``; the running sweep and the snapshot
       are not touched.
   * - ``pwr_ack`` falls while the slices are powered and ``rst_core_n``
       is high
     - The slices are isolated and reset at once, a running sweep or dump
       is aborted, ``SNAP_VALID`` is cleared, waiting host reads are
       released, ``pwr_req`` is dropped and ``PWR_LOST`` is set. The
       slices are then off. The frame timer is cleared with them:
       ``SWEEP`` falls and ``FRAME_CYCLES`` reads 0, because a loss
       invalidates every result of the sweep.

Power handshake
---------------

``pwr_req`` and ``pwr_ack`` are a four-phase handshake with the chip's power
controller, which raises ``pwr_ack`` when ``VDD_SW`` is good and drops it
when ``VDD_SW`` has been removed. ``pwr_req`` leaves the block from the last
stage of a synchronizer in ``clk_reg``, and ``pwr_ack`` is synchronized into
``clk_core``. ``pwr_req`` rises only while ``pwr_ack`` is low, and falls
only while ``pwr_ack`` is high or after ``pwr_ack`` was lost. The register
that holds the request is cleared by neither reset, and it keeps its value
while ``rst_core_n`` is asserted. It therefore acts only on a ``pwr_ack``
that was synchronized after the reset began, which the reset's minimum
length of 8 cycles allows, and a handshake in progress at a reset is
completed after the reset ends. At power-on the register comes up with
either value and holds it through the reset. A request that comes up high
stays high until ``pwr_ack`` rises, and one that comes up low stays low
until a power-up. This needs ``rst_core_n`` low from the moment ``VDD`` is
good and ``pwr_ack`` low at power-on. ``pwr_req`` carries the register from
the second ``clk_reg`` edge after power-on, and before that shows the start
values of its synchronizer.

The table gives the request register (``pwr_req`` two ``clk_reg`` edges
later) during and after a core reset, by the handshake's phase when the
reset is asserted.

.. list-table::
   :header-rows: 1

   * - Phase when ``rst_core_n`` is asserted
     - Request during the reset
     - Request after the reset
   * - Off: request and ``pwr_ack`` low
     - low
     - low until ``POWER_UP``
   * - Power-up: request high, ``pwr_ack`` low
     - high
     - high until ``pwr_ack`` rises, then falls. The slices stay off.
   * - On: request and ``pwr_ack`` high
     - high
     - falls at the third ``clk_core`` edge after ``rst_core_n`` rises, so
       the core reset powers the slices down. They are isolated and in
       reset from the first edge at which the reset is active.
   * - Power-down: request low, ``pwr_ack`` high
     - low
     - low. ``pwr_ack`` falls when ``VDD_SW`` is off.
   * - ``pwr_ack`` falls during the reset, or before the first
       ``clk_core`` edge after ``rst_core_n`` rises, while the request is
       high
     - high
     - high as a new request, until ``pwr_ack`` rises again, then falls.
       ``PWR_LOST`` is not set.
   * - Power-on, both resets low
     - the value the register came up with
     - as in the row of that value

``rst_reg_n`` alone changes nothing in this handshake, because the flops of
the ``pwr_req`` synchronizer have no reset.

In ``test_mode`` ``pwr_req`` is held high, so scan shift never reaches the
power controller.

Power-up, after ``POWER_UP``:

1. wait until ``pwr_ack`` and the request have both been seen low in 32
   consecutive cycles,
2. raise ``pwr_req`` and wait for ``pwr_ack``,
3. start the slice clocks and hold ``slice_rst`` for 16 cycles,
4. load the 256 twiddles into all four slices,
5. lift isolation and set ``ON``.

Power-down, after ``POWER_DOWN``: raise isolation, stop the slice clocks,
assert ``slice_rst``, drop ``pwr_req`` and wait for ``pwr_ack`` low.
``PWR_BUSY`` is set from the command to the last step.

A loss of ``pwr_ack`` (a fall while the slices are powered, from the
acknowledge of a power-up until the request register falls) acts at the third
or fourth ``clk_core`` edge after the fall at the pin, as the first stage of
its synchronizer takes the fall or misses it. Until that edge the slice
outputs are not clamped, and the top's port registers may take unknown values
from them. At that edge the isolation copies close the clamps, the dealer and
the dump are aborted and the frame timer is cleared, so nothing taken in those
edges reaches a register that you can read. ``FRAME_CYCLES`` then reads 0
until the next sweep, and ``SWEEP`` is low. A power-down after ``POWER_DOWN``,
in which ``pwr_ack`` falls after ``pwr_req``, is not a loss: the sweep's
``FRAME_CYCLES`` stays for your read.

Slice ports
-----------

The slice ``xsp_slice`` is placed four times. Every input is registered at
its first flop and every output comes from a flop. Everything the top sends
enters on the north edge, and everything the slice drives leaves on the
south edge and passes a clamp in the top that forces it to 0 while the
slices are isolated.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - Slice clock, gated in the top.
   * - ``slice_rst``
     - in
     - 1
     - Synchronous reset, active high.
   * - ``in_valid``
     - in
     - 1
     - A beat of a frame for this slice.
   * - ``in_first``
     - in
     - 1
     - With ``in_valid``: beat 0 of the frame.
   * - ``in_data``
     - in
     - 64
     - Receiver 0 in bits 31:0, receiver 1 in bits 63:32, each with AM in
       its low and PM in its high 16 bits.
   * - ``tw_valid``
     - in
     - 1
     - Twiddle write.
   * - ``tw_addr``
     - in
     - 8
     - Twiddle index k.
   * - ``tw_data``
     - in
     - 32
     - exp(-j 2 pi k/512) in Q1.15, real part in bits 15:0.
   * - ``ctl_first``
     - in
     - 1
     - Sampled with ``in_first``: the frame is this slice's first of the
       sweep, so it overwrites the banks and clears the sticky flags.
   * - ``ctl_shift``
     - in
     - 5
     - ``PROD_SHIFT``, constant during a sweep.
   * - ``ctl_rb_req``
     - in
     - 1
     - Read one bank word. Sent only while the slice is idle.
   * - ``ctl_rb_addr``
     - in
     - 10
     - Product in bits 9:8, bin in bits 7:0.
   * - ``rb_valid``
     - out
     - 1
     - Read data valid, exactly 3 cycles (``SLICE_RB_LATENCY``) after
       ``ctl_rb_req`` at the pins.
   * - ``rb_data``
     - out
     - 64
     - Bank word: real part in bits 31:0, imaginary part in bits 63:32.
   * - ``sts_busy``
     - out
     - 1
     - A frame is being processed: high at the pins no later than 4 cycles
       (``SLICE_BUSY_LATENCY``) after the frame's last beat is at the
       pins, and low in the cycle after its last bank write.
   * - ``sts_overrun``
     - out
     - 1
     - Sticky: a frame was dropped. A frame is dropped when it finishes
       loading while the previous one is still processing, or when one of
       its beats reaches the pins in the cycle before one of the first 264
       cycles in which ``sts_busy`` is high for the previous frame. In those
       cycles the first FFT stage reads the input buffer, which therefore
       takes no beat. Cleared when the first frame of a sweep
       (``ctl_first``) starts.
   * - ``sts_overflow``
     - out
     - 1
     - Sticky: a product or an accumulation saturated.
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - Test controls.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - Scan chains; ``scan_out`` is driven low in the RTL.

The two-slice derivative
------------------------

``xsp_duo`` is the block with two slices for receivers that deliver half the
sample rate. It has the full size's ports, registers, addresses, latencies,
clocks, modes and handshakes, and the same hardened slice. Everything above
holds for it except the items in this table, which follow from the slice
count (``SLICES``: 4 in ``xsp_top``, 2 in ``xsp_duo``).

.. list-table::
   :header-rows: 1

   * - Item
     - ``xsp_top``
     - ``xsp_duo``
   * - Beat spacing
     - A beat in the cycle after a beat is a protocol error.
     - A beat less than four cycles after the previous beat is a protocol
       error, whether that beat was taken or dropped. It is dropped and
       counted as in the full size. In general the spacing is
       8 / ``SLICES`` cycles.
   * - Frame to slice
     - Frame f goes to slice f mod 4, and frames 0 to 3 overwrite the
       banks.
     - Frame f goes to slice f mod 2, and frames 0 and 1 overwrite the
       banks.
   * - ``FRAMES``
     - ``START`` is refused unless ``FRAMES`` is a multiple of 4 from 4 to
       65536.
     - ``START`` is refused unless ``FRAMES`` is a multiple of 2 from 2 to
       65536.
   * - ``ID``
     - 0x58535001
     - 0x58535002
   * - ``SNAP_FLAGS``
     - Bits 3:0 overflow and bits 7:4 overrun of slices 0 to 3.
     - Bits 1:0 overflow and bits 5:4 overrun of slices 0 and 1. Bits 3:2
       and 7:6 read 0.
   * - Input time of a sweep of F frames
     - F x 1,024 cycles
     - F x 2,048 cycles
   * - Frames in each slice's banks
     - ``FRAMES`` / 4
     - ``FRAMES`` / 2
   * - ``PROD_SHIFT`` for any legal sweep at full scale
     - 15
     - 16
   * - Dump
     - Sums four readback buses.
     - Sums two readback buses, with the same latency.
   * - Scan chains
     - 20: bits 4s+3 to 4s for slice s, bits 19 to 16 for the top, bit 19
       the ``clk_reg`` flops
     - 12: bits 4s+3 to 4s for slice s, bits 11 to 8 for the top, bit 11
       the ``clk_reg`` flops (``scan_in`` and ``scan_out`` are 12 bits
       wide)
   * - Clamps, isolation copies and slice clock gates
     - 288, 4 and 4
     - 144, 2 and 2

Each slice of the derivative still receives a frame every 2 x 2,048 = 4,096
cycles at the full input rate of the derivative, so a slice has the same
4,096 cycles for a frame as in the full size, and legal traffic cannot make
it overrun.

Because each slice's banks take half the frames of a sweep, the derivative
has half the full size's headroom. No bank saturates while
``FRAMES`` / ``SLICES`` stays below 2^``PROD_SHIFT`` for a full-scale input,
so a sweep of 65,536 frames needs ``PROD_SHIFT`` 16 in the derivative. The
snapshot of the derivative equals that of the full size for the same
samples only where no bank saturates. When a bank saturates, the snapshot
holds the sum of two saturated slice words instead of four, and
``SNAP_FLAGS`` shows it in bits 1:0.
