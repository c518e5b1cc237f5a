Francolin-XSP design plan
=========================

Francolin-XSP is the AM/PM cross-spectrum processor of the phase noise
analyzer. It takes baseband I and Q samples from two receivers, converts each
sample to amplitude and phase, and averages four cross-spectra of the two
receivers (AM-AM, PM-PM, AM-PM and PM-AM) over a sweep of 512-point frames.
You start a sweep and read the averaged spectra over the register port. The
block is built in ASAP7 for 1.0 GHz, and the figures below are for the slow
corner (SS, 0.63 V, 100 C) unless it says otherwise.

The ports, registers and handshakes are specified in :doc:`interface`, and
the number formats and rounding in :doc:`datapath`.

Overview
--------

The design has one top level and one hardened partition, which is placed four
times.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Supply
   * - Top
     - ``xsp_top``
     - 1
     - ``VDD``, always on
   * - Slice
     - ``xsp_slice``
     - ``u_slice0`` to ``u_slice3``, west to east
     - ``VDD_SW``, switched

Data flow
~~~~~~~~~

Samples enter on the north edge. A beat on ``smp_data`` carries one I/Q pair
of each receiver, and beats come at most every second cycle. The capture
register takes the beat and feeds the shared CORDIC with receiver 0 in that
cycle and receiver 1 in the next, so one CORDIC that accepts a sample each
cycle serves both receivers at the highest input rate. The CORDIC gives a
magnitude and a phase. Conditioning subtracts the nominal amplitude from the
magnitude (AM) and the carrier ramp from the phase (PM), multiplies both by
the window coefficient of the beat and packs them into one complex word per
receiver, with AM in the real half. The two receivers' words are then
realigned into one 64-bit beat.

The frame dealer broadcasts each beat to the four slices and raises
``in_valid`` only for the slice that owns the frame. Frame f of a sweep goes
to slice f mod 4, so each slice receives every fourth frame and has four frame
times to process it. A slice stores its frame, runs a 512-point FFT for each
receiver, separates the AM and PM spectra of both receivers from the two
complex results, and adds four products per bin into four accumulator banks.

When all four slices have finished the last frame of the sweep, the dump reads
product p of bin k from the four slices at once, adds the four words into
64-bit parts and writes the snapshot. The snapshot lies in the top, which
stays powered, so you can read it while the slices are off.

Between sweeps the board regulator may remove ``VDD_SW``. The power sequencer
in the top agrees each change with the chip's power controller over
``pwr_req`` and ``pwr_ack``, and clamps in the top hold the slice outputs at
0 while the slices are isolated.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Named parts
     - Function
   * - Sample capture
     -
     - Registers ``smp_valid`` and ``smp_data`` at the first flop. Drops a
       beat that follows another in the next cycle, counts it as a protocol
       error, and drops beats outside a sweep.
   * - CORDIC
     -
     - Vectoring CORDIC with one iteration a stage, 16 iterations and about
       18 stages, one sample a cycle.
   * - Conditioning
     - ``u_window``
     - AM, the carrier ramp and PM, the window table and multiply, packing
       and realignment of the two receivers.
   * - Frame dealer
     -
     - Beat and frame counts, the slice inputs ``in_``, ``ctl_first`` and
       ``ctl_shift``, the end of the sweep and ``FRAME_CYCLES``.
   * - Twiddle loader
     - ``xsp_quarter_wave``
     - Writes the 256 twiddles into all four slices after each slice reset.
   * - Dump
     - ``u_snap_p0`` to ``u_snap_p3``
     - Reads the banks of all four slices, sums them and writes the snapshot.
   * - Register port
     -
     - Host half in ``clk_reg``, core half in ``clk_core``.
   * - Registers and commands
     -
     - The register map and commands of :doc:`interface`.
   * - Power sequencer
     - ``u_power`` (``xsp_power_seq``)
     - Power states, the isolation register ``iso_q`` and its next state,
       ``slice_rst``, the slice clock gates ``u_slice_cg0`` to
       ``u_slice_cg3`` and the power request register.
   * - Isolation copies
     - ``u_iso0`` to ``u_iso3`` (``xsp_iso_copy``)
     - A copy of the isolation register for each slice and the enable of
       its clamps.
   * - Clamps
     - ``u_clamp0`` to ``u_clamp3`` (``xsp_clamp``)
     - One ``AND2x2_ASAP7_75t_R`` per slice output bit.

The CORDIC and conditioning pipeline has a clock gate of its own and draws no
clock power between sweeps. The carrier ramp is a 32-bit phase accumulator
per receiver. It is loaded at beat 0 of a sweep from the measured phase of
that beat plus ``PHASE0``, and advances by ``FREQ`` at each later accepted
beat, so PM starts near zero whatever beat the sweep starts on. The window
macro holds the 512 coefficients two to a word. The data path reads it at most
every second cycle and has priority, so a host access to the window waits at
most two cycles.

The frame dealer drives each slice input straight from a flop in the top,
with the same number of register stages to all four slices. The readback
latency is then also the same for all four, which the dump depends on. For
``FRAME_CYCLES`` the dealer counts, for each slice, from the cycle in which it
deals the last beat of a frame to the cycle in which it sees that slice's
``sts_busy`` low again. It ignores ``sts_busy`` until ``SLICE_BUSY_LATENCY``
cycles and the round trip through the top's registers have passed, and keeps
the largest count of the sweep. The sweep ends when ``FRAMES`` frames have
been dealt and all four slices are idle.

The twiddle loader builds tw[k] for k = 0 to 255 from the 129 quarter-wave
values c[0] to c[128] of ``xsp_quarter_wave``. For k up to 128 the word is
(c[k], -c[128-k]), and above 128 it is (-c[256-k], -c[k-128]), with the real
part in bits 15:0. All four slices are written at once, one word a cycle.

The dump reads bin k of products 0 to 3 in four consecutive cycles over
``ctl_rb_req`` and ``ctl_rb_addr``, then moves to bin k+1, so each snapshot
macro gets one new word every fourth cycle and has the cycles between for the
read of the previous snapshot when the dump accumulates. The four 64-bit
readback words return ``SLICE_RB_LATENCY`` cycles after the request at the
slice pins, pass the registers of the top and are summed in a pipelined
adder. The dump issues the 1,024 reads in as many cycles from the edge at
which the sweep ends, and writes the last sum 9 cycles after the cycle of its
read, so the dump ends at most 1,024 + 9 = 1,033 ``clk_core`` cycles after the
sweep. At that edge ``DUMP`` falls, ``SWEEP_COUNT`` is incremented,
``SNAP_FLAGS`` is latched from the slices and ``SNAP_VALID`` is set.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Macros
     - Function
   * - Input loader
     - ``u_inbuf_r<r>_b<b>`` (4)
     - Writes each beat of a frame into the input buffer and starts
       processing at the 512th beat.
   * - FFT engine
     - ``u_seta_r<r>_b<b>``, ``u_setb_r<r>_b<b>`` (8), ``u_twiddle``
     - Two radix-2 butterflies, one per receiver, in lockstep.
   * - Separation and products
     -
     - X_AM and X_PM of both receivers and four products per bin on the
       butterflies' multipliers.
   * - Accumulate engine
     - ``u_bank_p<p>`` (4)
     - Adds each product into its bank, saturating, with a sticky overflow
       flag.
   * - Readback
     -
     - Answers ``ctl_rb_req`` with the bank word after ``SLICE_RB_LATENCY``
       cycles.
   * - Status
     -
     - ``sts_busy``, ``sts_overrun`` and ``sts_overflow``.

Each slice input is registered at its first flop and each output comes from
a flop. The load, FFT, accumulate and readback engines have a clock gate each.

The input loader writes sample index n of receiver r into bank parity(n) (the
XOR of all nine index bits) at word n[8:1]. Both working sets use the same
mapping. The two operands of a radix-2 butterfly differ in exactly one index
bit, so they always lie in different banks. In each cycle the FFT engine reads
both banks of the source set and writes both banks of the destination set, and
no 1RW macro is ever read and written, or accessed twice, in one cycle.

The FFT is the 512-point decimation-in-frequency transform of :doc:`datapath`.
Stage 1 reads the input buffer and writes set A, even stages read A and write
B, and odd stages from 3 on read B and write A, so stage 9 leaves the result
in set A with Z[k] at index bitrev9(k). Both butterflies read the same twiddle
from ``u_twiddle``, which is written only over ``tw_`` while the slice is idle
after a reset. Each stage issues its 256 butterflies at one a cycle and then
lets the pipeline drain before the next stage reads what it wrote.

With ``BUTTERFLIES`` = 1 a single butterfly would serve both receivers, each
stage running receiver 0 and then receiver 1, at half the input rate (see
`Cycle budget`_). The trial synthesis kept two butterflies (see `Floorplan`_),
and the RTL builds only that setting.

For bin k (0 to 255) separation needs Z[k] and Z[m] of both receivers, with
m = (512 - k) mod 512. Bit reversal keeps the parity of an index, so Z[k]
lies in bank parity(k) and Z[m] in bank parity(m). The two banks can be the
same, so Z[k] and Z[m] are read in the two cycles of the bin. Separation
forms X_AM and X_PM for each receiver, and the two butterflies' complex
multipliers form two of the four products a cycle. Each product is rounded by
``PROD_SHIFT`` and saturated to 32 bits. Bin 256 is not kept.

With one bank per product, each bank receives one product every second cycle.
The accumulate engine reads word k of the bank in one cycle and writes the
saturated sum in the next, so the path from the macro's read data through the
adder to its write pins is one cycle long. In the slice's first frame of a
sweep (``ctl_first``) the product is written alone, which clears the previous
sweep without a clear pass, and the sticky flags are cleared.

A frame that completes its load while the previous frame is still being
processed is dropped, and ``sts_overrun`` is set. So is a frame with a beat
that arrives while stage 1 reads the input buffer (the first 264 cycles of
processing), since the 1RW macros cannot take the beat then. With legal
traffic the next frame for a slice starts to load 3,072 cycles after the last
beat of the previous one, long after stage 1 has released the input buffer.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Level
   * - Input buffer
     - ``fakeram7_256x32``
     - 4 per slice
     - slice
   * - Working sets A and B
     - ``fakeram7_256x32``
     - 8 per slice
     - slice
   * - Twiddles
     - ``fakeram7_256x32``
     - 1 per slice
     - slice
   * - Accumulator banks
     - ``fakeram_256x64``
     - 4 per slice
     - slice
   * - Window
     - ``fakeram7_256x32``
     - 1
     - top
   * - Snapshot
     - ``fakeram_256x128``
     - 4
     - top

That is 17 macros in each slice, 68 in the slices and 5 in the top. All
macros are 1RW and are instantiated through wrappers (``xsp_sram_256x32``,
``xsp_sram_256x64`` or ``xsp_sram_256x128``). Read data appears after the
clock edge of the read and is unknown in any other cycle, so data that must
live longer is registered.

The kit's Verilog models OR each write into the stored word. With them,
twiddles written after power-up keep unknown bits, stage 3 ORs its results
onto those of stage 1 in set A, and a first frame ORs onto the old bank
contents, so no simulation could match the reference model. The project
therefore simulates the macros with its own models (``tb/models``). In these a
write replaces the word, read data is unknown in any cycle without a read
(a write cycle included), and an unknown address, write enable or chip enable
corrupts the whole array. The RTL must keep unknown values off the control
pins of the macros, in reset too.

The macros have a typical timing view only (0.7 V, 25 C). It is used at all
corners with a 10% derate, so any figure that rests on macro timing is an
estimate. The view gives 218 ps from clock to read data, which the derate
makes 240 ps, and 50 ps of setup and hold on each input.

Clocks, clock gates and resets
------------------------------

``clk_core`` (1.0 ns) runs the sample input, the data path, all registers
and memories, and the slices. ``clk_reg`` (4.0 ns) is asynchronous to it and
runs only the host half of the register port and the last stages of the power
request. In scan shift both clocks run at 10 ns.

Each clock gate is an ``ICGx1_ASAP7_75t_R`` behind the wrapper
``xsp_clock_gate``, with its test enable on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock gates
     - Open while
   * - Top
     - ``u_slice_cg0`` to ``u_slice_cg3``
     - the slice is powered and not being shut down
   * - Top
     - CORDIC and conditioning
     - beats are in flight in a sweep
   * - Slice
     - load, FFT, accumulate, readback
     - the engine works

An enable must be exact, because a register behind a closed gate keeps its
value. A gate is held open while the reset of its domain is active, so that
the synchronous reset acts on the registers behind it.

Resets
~~~~~~

Each reset passes a two-flop reset synchronizer (``xsp_reset_sync``) in
each clock domain that it reaches. Both flops take the fall of the pin at
once on their asynchronous reset, and the rise reaches the second after two
edges. A third flop, which has no reset, passes the second flop's state on
at the next edge, so the output changes only at edges of its own clock, in
both directions. The output reaches state that outlives the reset, such as
the host half of the register port and the pins of the window macro, by paths
of different delay, so every flop must see it change at the same edge. The
core's synchronizer also has a hold output, the second flop's own state,
which rises at once and falls one edge before the output. Only the power
request register takes it, so that the register holds its value from the
fall of the pin, also at power-on before the first edge, and a lone flop
cannot be split at an edge. Behind the synchronizer the registers use a synchronous reset, because the kit's scan
flops have no reset pin. Only control registers are reset. The valid bits of a
pipeline are all reset directly, so no pipeline needs cycles to flush, and
data registers without a reset are ignored until a valid bit marks them. The
minimum lengths are given in :doc:`interface`. The reasons are as follows.

``rst_core_n`` alone (8 ``clk_core`` cycles). The third flop passes the
fall on at the first edge of ``clk_core``, so the core registers are cleared
from the second edge, or from the third when the fall comes less than a setup
time before the first. A register behind a clock gate is cleared at the same
edge, because the gate's latch takes the forced enable in the low phase
before it. Clearing thus takes three edges at most, and 8 cycles leave a
factor of 2.7.

The sweep, the dump and the power sequencer return to their idle states. The
sequencer raises isolation, stops the slice clocks and asserts ``slice_rst``
in the first cycle, so the slices themselves are cleared only at the next
power-up, while their outputs are clamped. The request register keeps its
value during the reset and falls as soon as ``pwr_ack`` allows after it, so a
core reset also powers the slices down. The core half
of the register port drops its done flag and any access in progress. The
synchronizers that bring the request flag and ``pwr_ack`` into the core have
no reset and keep following their inputs, so the core sees their present
values when the reset ends. The host half of the register port and the power
request register keep their values. On release the synchronizer and its
third flop hold the reset for three more edges, which is why beats are
dropped in the three cycles after ``rst_core_n`` rises. The request register
is released one edge earlier, with the second flop.

``rst_reg_n`` alone (4 ``clk_reg`` cycles). It is synchronized into both
domains, and each synchronizer passes the fall on at the first edge of its
clock. The host half clears at the second edge of ``clk_reg`` (the third when
the fall misses the first edge's setup), within 8 ns, and drops its request
flag. The core half clears at the second or third edge of ``clk_core`` and
drops its done flag and a waiting access. Two conditions set the length:

- The core half must see the request flag low before its own reset ends, or
  it would execute the dropped access again. The flag is low 8 ns after
  assertion at most and passes the core synchronizer within three
  ``clk_core`` edges, 11 ns after assertion at most.
- The host half must see the done flag low before it takes a new access. Done
  is low 2 ns after assertion at most and passes the host synchronizer
  within three ``clk_reg`` edges, 14 ns after assertion at most.

Four ``clk_reg`` cycles (16 ns) cover both, so an access that you start in the
first cycle after the reset is served without delay. The host half still
raises no new request until it has seen done low, so a stale done flag cannot
be taken for a new access. Nothing else in the core changes, and the power
request synchronizer in ``clk_reg`` is not reset, so a reset of the register
port leaves the supply alone.

``slice_rst`` (16 ``clk_core`` cycles, ``SLICE_RST_CYCLES``). The sequencer
asserts it with the slice clock running in each power-up, when the flops of
the slice start from an unknown state. The first edge loads the reset into the
input register of the slice, the engine clock gates take the forced enable in
the low phase that follows, and the second edge clears the control registers,
gated or not. Clearing thus takes two edges, and 16 cycles leave a factor of
eight. After that, no unknown value reaches a macro's control pins or a slice
output. The arrays still hold arbitrary data, which is harmless because the
twiddles are loaded next, a frame is written before it is read, and the first
frame of a sweep overwrites the banks. The slice accepts no beat, twiddle or
readback request while ``slice_rst`` is high, and the top sends none.

Register-port crossing
~~~~~~~~~~~~~~~~~~~~~~

All registers and memories lie in ``clk_core``. The host half captures
``reg_we``, ``reg_addr`` and ``reg_wdata`` into held registers and then raises
a request flag. The core half sees the flag through a two-flop synchronizer
(``xsp_sync``), executes the access, holds the read data and raises its done
flag, which returns to ``clk_reg`` the same way. The host half then raises
``reg_ack`` with ``reg_rdata``, and both flags return to zero in the same
order. The held data are stable from before their flag rises until the
access has completed, so only the flags are synchronized. The constraints
bound the delay of the held data to less than the time that their flag takes
through its synchronizer.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Scheme
   * - Request flag
     - ``clk_reg``
     - ``clk_core``
     - two-flop synchronizer
   * - Write enable, address and write data
     - ``clk_reg``
     - ``clk_core``
     - held, qualified by the request flag
   * - Done flag
     - ``clk_core``
     - ``clk_reg``
     - two-flop synchronizer
   * - Read data
     - ``clk_core``
     - ``clk_reg``
     - held, qualified by the done flag
   * - ``rst_reg_n``
     - pin
     - ``clk_core``
     - reset synchronizer
   * - Power request
     - ``clk_core``
     - ``clk_reg``
     - two-flop synchronizer, last stage drives ``pwr_req``
   * - ``pwr_ack``
     - pin
     - ``clk_core``
     - two-flop synchronizer

Each of the two power signals crosses once, and the power sequencer sees
``pwr_ack`` only through its synchronizer.

``pwr_ack`` is timed on ``clk_reg`` at the pin and enters its ``clk_core``
synchronizer directly, so the layout pads its hold check into the first flop
with hold buffers (19 in the routed top). They stay. Capturing ``pwr_ack`` in
a ``clk_reg`` flop first would remove them, but a loss of ``VDD_SW`` would
then be seen only at a ``clk_reg`` edge, and the chip may stop ``clk_reg``
while the register port is idle, which would leave the slices unisolated
after their supply has gone.

``reg_ack`` rises at most 8 ``clk_reg`` cycles after the capture edge, unless
a snapshot read waits for a dump:

- The host half raises its request flag at the next edge, 4 ns after the
  capture edge.
- The core sees the flag at its second or third edge, and raises its done
  flag three edges later for a register, seven for the window (nine when the
  data path holds the macro for two cycles) and eight for the snapshot. Done
  thus rises at most 12 ns after the flag. The core takes no access in the
  15 cycles (``HOLDOFF_CYCLES``) after its reset ends, which can delay done
  to 19 ns after the capture edge, because the host half captures nothing
  before the fourth ``clk_reg`` edge after the reset pin rises.
- The first ``clk_reg`` edge after done is therefore the fifth after the
  capture edge at the latest. ``reg_ack`` rises two edges after it, or three
  when the first flop of the done synchronizer misses done.

``clk_reg`` may be slower than 4.0 ns, up to 7.0 ns. The bound comes from a
core reset during an access. The host half sees the reset at the second
``clk_reg`` edge after the fall, or the third when the fall misses the first
edge's setup, and a request that it raised just before is withdrawn one edge
later, at most three periods and a setup time after the fall. At the
shortest reset, 8 ``clk_core`` cycles, the core leaves reset at the third
edge after the rise and waits ``HOLDOFF_CYCLES`` more, so it first takes a
request at the 19th edge after the rise, from its synchronizer's first flop
two edges earlier: 24 ``clk_core`` cycles after the fall, or 21.8 ns in the
1.1 GHz grade. Three ``clk_reg`` periods must fit in that, less two setup
times, which holds up to 7.2 ns. The same margin keeps the read data of an
access from before the reset stable while the host half may still capture
it. The other figures in ``clk_reg`` cycles scale with the period, and the
power-up's release wait of 32 ``clk_core`` cycles covers the three
``clk_reg`` cycles of the ``pwr_req`` synchronizer up to 9.7 ns.

Power states
------------

The slices form one power domain on ``VDD_SW``, which the board regulator
switches. The top, the channels and the clamps are on ``VDD``, which is always
on, and ``VSS`` is shared. There is no power switch on the die. The UPF,
``flow/power/xsp_top.upf`` (IEEE 1801), declares the two domains and their
supplies, and names the clamps of each slice as the isolation of that
slice's outputs, with clamp value 0, placed in the parent and controlled by
the slice's own enable. Both domains run at one voltage, so there
are no level shifters. Nothing is retained, because the slices hold only the
state of the running sweep, and the snapshot lies in the top.

The sequencer moves through the states below. ``STATUS.ON`` is set only in
state On, and ``PWR_BUSY`` from a command to its last step. After a reset the
request can still be high in Off and Release wait, until the handshake in
progress has completed.

.. list-table::
   :header-rows: 1

   * - State
     - Isolation
     - Slice clocks
     - ``slice_rst``
     - Request
     - Leaves when
   * - Off
     - on
     - stopped
     - high
     - low
     - ``POWER_UP`` is written
   * - Release wait
     - on
     - stopped
     - high
     - low
     - ``pwr_ack`` and the request are both seen low
   * - Request
     - on
     - stopped
     - high
     - high
     - ``pwr_ack`` is seen high
   * - Slice reset
     - on
     - running
     - high
     - high
     - 16 cycles have passed
   * - Twiddle load
     - on
     - running
     - low
     - high
     - 256 twiddles are written
   * - On
     - off
     - running
     - low
     - high
     - ``POWER_DOWN`` is taken
   * - Power-down
     - on
     - stopped
     - high
     - low
     - ``pwr_ack`` is seen low, then Off

Power-up waits until ``pwr_ack`` is seen low with the request low, after a
reset too, because after a reset the controller may still be removing the
supply from the last power-down. Power-down is taken only when no sweep or
dump runs. It raises isolation first, then stops the slice clocks, asserts
``slice_rst`` and drops the request. Isolation therefore goes up before the
supply can fall, and comes down only after the slices have left reset and
hold their twiddles.

If ``pwr_ack`` falls while the slices are powered (from the acknowledge of a
power-up until the request falls), the sequencer raises isolation and
``slice_rst`` and stops the slice clocks at once. A running sweep or dump is
aborted, ``SNAP_VALID`` is cleared, waiting host reads are released, the
request is dropped, ``PWR_LOST`` is set, and the sequencer goes to Off. You
must write ``POWER_UP`` to use the slices again. The frame timer is cleared
at the same edge, so ``FRAME_CYCLES`` reads 0 and ``SWEEP`` falls, because a
loss invalidates every result of the sweep. A power-down after
``POWER_DOWN``, in which ``pwr_ack`` falls after the request, is not a loss
and keeps the sweep's ``FRAME_CYCLES`` for your read.

A loss of ``VDD_SW`` without a power-down is seen only when ``pwr_ack``
falls. The sequencer's register and the copies at the clamps set isolation
at the third or fourth ``clk_core`` edge after the fall: two edges for the
synchronizer and one for the register, and one more when the first
synchronizer stage misses the fall. Until that edge the slice outputs are
not clamped, and the port registers can take floating ``rb_valid``,
``rb_data`` and ``sts_`` values. The loss pulse acts at that edge on
everything that could carry such a value into a result. The dump is aborted
and ``SNAP_VALID`` is cleared, so no snapshot written from them is marked
valid, and ``PWR_LOST`` tells you of the loss.

The frame timer reads only one slice signal, ``sts_busy``, and only through
its finish and record terms, which both need the slice's pending register.
The loss clears the pending, candidate, pair and largest registers and
``FRAME_CYCLES`` at the pulse's edge, so a count that ends at the loss, or an
unknown taken in the unclamped edges, is dropped before it reaches
``FRAME_CYCLES``. Clearing only the pending registers would not be enough,
because a value already in the candidate register reaches ``FRAME_CYCLES``
two edges later. The per-slice counts are left as they stand. They have no
clear in any release, because a slice's frame end loads its count before the
finish or record term can read it. In release 1.3 and before, the timer was
cleared only by reset and ``START``, so a loss could leave a count of the
aborted sweep, or an unknown, in ``FRAME_CYCLES`` until the next ``START``.

The power request register is cleared by neither reset, and its synchronizer
into ``clk_reg`` has no reset either. It rises only while ``pwr_ack`` is seen
low and falls only while ``pwr_ack`` is seen high, or after a loss. While
``rst_core_n`` is asserted the register keeps its value, because the two
flops that synchronize ``pwr_ack`` into ``clk_core`` are not reset and come
up with any value at power-on. Were the register to act on them during the
reset, a request that came up high could fall at the first edge on an
acknowledge that never came, after the ``pwr_req`` synchronizer had already
taken it, so ``pwr_req`` would pulse high for one ``clk_reg`` cycle. The
reset lasts at least 8 cycles, so the synchronizer holds the present
``pwr_ack`` when the reset ends, and the register acts only on an
acknowledge synchronized after the reset began. A reset during a handshake
thus never withdraws a request before its acknowledge, and the handshake
in progress is completed after the reset. At power-on the register holds
its first value through the reset: a request that comes up high waits for
``pwr_ack``, and one that comes up low waits for a power-up. No flop
without a reset can tell power-on from a core reset, so a loss of
``pwr_ack`` during a core reset looks after it like a request that came up
high: the request stays high, and the power controller must take it as a
new request. The integration notes give that obligation.
In ``test_mode`` an OR gate after the last synchronizer stage holds
``pwr_req`` high.

The clamps are ordinary two-input AND gates of the kit, in the module
``xsp_clamp``. Each slice has 72 outputs (``rb_valid``, ``rb_data``, three
``sts_`` bits and four ``scan_out`` bits), so there are 288 clamps. They are
kept as the RTL draws them through synthesis and layout. Each slice output
net has exactly one load, its clamp, with no buffer and no merged gate, and
each clamp keeps its instance name and an AND2 cell. A cell on ``VDD`` with
an input on a slice output would see that input float while ``VDD_SW`` is
off. The routed top of releases 1.0 and 1.1 had such cells, because its
timing repair merged 146 clamps into other gates and put buffers ahead of 93
others (finding G7 of :doc:`design_review`).

Each slice has its own copy of the isolation register, ``u_iso<n>.iso_q``,
and its own enable ``clamp_enable[n]``, which reaches only the 72 clamps of
that slice::

   old_enable[n]   = ~u_iso<n>.iso_q | (test_mode & scan_en & pwr_ack)
   clamp_enable[n] = old_enable[n] & (pwr_ack | ~test_mode)

Each copy takes the sequencer's isolation next state on its D pin, so it
equals ``u_power.iso_q`` in every cycle, and isolation rises and falls at the
edges given above. The copies have no reset of their own, because that next
state is already set while the core reset is asserted. A single enable from
the top region would not meet timing. The far clamps of ``u_slice3`` lie
about 410 um from the sequencer, so the enable would arrive about 0.4 ns
after the edge, no earlier than the slice data, on the paths into the port
registers that hold the top's worst slack (``u_slice3`` ``rb_valid`` into
``u_port3``, +14.8 ps in release 1.1). A copy sits in its slice's south band
next to the clamps, so the long wire lies on its D side, which has the whole
cycle.

The term ``test_mode & scan_en & pwr_ack`` opens the clamps in scan shift
while ``pwr_ack`` is high, that is while ``VDD_SW`` is on (see `Test`_). In
capture the clamps follow the copies, which are scan flops, so both values of
every clamp's enable pin can be tested. The term ``pwr_ack | ~test_mode``
closes every clamp in test mode while ``VDD_SW`` is off, in shift and in
capture alike, whatever the copies hold. Without it, a copy at 0 after a
shift would open all 72 clamps of its slice with the supply off, as it did
in release 1.3 and before. The term gates the old enable rather than being
folded into it, because the folded form ``(~iso_q | shift) & (pwr_ack |
~test_mode)`` takes ``test_mode`` in both polarities and can pulse all 72
clamps open at an edge of ``test_mode``. With ``pwr_ack`` low the old enable
is ``~iso_q`` alone, so no path from ``test_mode`` or ``scan_en`` can open a
clamp. In ``func`` and ``slices_off`` case analysis on ``test_mode`` leaves
``~iso_q`` as before, with one more gate on the enable's path.

The timing modes fix the enables by case analysis, without a timing
exception. ``func`` holds ``test_mode`` at 0. ``slices_off`` holds
``test_mode`` at 0 and the four copies at isolation (their QN pins at 0), so
every clamp drives 0 and no timing path leaves a slice. ``scan_shift``
holds ``test_mode``, ``scan_en`` and ``pwr_ack`` at 1, as the scan program
drives them.

The power-cycle simulation (``xsp_pcycle_tb``) runs this sequence in the
four-state simulator on RTL and on the final netlist: an eight-frame sweep, a
power-down with all slice outputs forced unknown, a read of 64 snapshot bins,
a power-up and a second eight-frame sweep. It passes when no unknown value
reaches a top output or a snapshot read and both snapshots match the
reference model.

Test
----

All flops except those of the reset synchronizers are replaced by the scan
flop ``SDFHx1_ASAP7_75t_R`` after the floorplan. Its only output is QN, so
each flop inverts the chain, and a chain's output is its input inverted once
per flop. The chains are stitched by location after global placement. In the
RTL ``scan_out`` is driven low.

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Chains
     - Shift clock
   * - 4s+3 to 4s
     - the four chains of ``u_slice<s>``
     - ``clk_core``
   * - 18 to 16
     - top, ``clk_core`` flops
     - ``clk_core``
   * - 19
     - top, ``clk_reg`` flops
     - ``clk_reg``

That is 4 chains per slice and 4 in the top, 20 inputs and 20 outputs. Shift
runs at 100 MHz on both clocks with ``test_mode`` and ``scan_en`` high. In
``test_mode`` the following hold:

- the clock gates pass the clock while ``scan_en`` is high,
- the reset synchronizers are bypassed, so the reset pins act on the flops
  directly,
- the clamps pass the slice outputs while ``scan_en`` and ``pwr_ack`` are
  high, so the slice chains pass once ``VDD_SW`` is on, and in capture the
  clamps follow the isolation copies,
- with ``pwr_ack`` low every clamp is closed, in shift and capture alike,
- ``pwr_req`` is held high, so shift never reaches the power controller and
  the slices stay powered.

After a core reset the slices are off, so the test program must raise
``test_mode`` and wait for ``pwr_ack`` before it shifts. No chain ends on the
first stage of a synchronizer. The scan shift simulation shifts a pattern
through each chain and checks that ``pwr_req`` is high in each shift cycle.

Sizes and margins
-----------------

Cycle budget
~~~~~~~~~~~~

A frame is 512 beats. At the full input rate of one beat every second cycle it
takes 1,024 cycles to load. The four slices take frames in turn, so the next
frame for a slice starts to load 3 x 1,024 = 3,072 cycles after the last beat
of its previous frame and finishes 4,096 cycles after it. The new frame loads
into the input buffer while the previous one is processed, and its FFT can
start only when its load ends. Processing may therefore take up to 4,096
cycles without an overrun. With one butterfly the input rate must halve, and
the same reasoning gives 4 x 2,048 = 8,192 cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - ``BUTTERFLIES`` = 2
     - ``BUTTERFLIES`` = 1
   * - Load one frame
     - 512 x 2 = 1,024 at full rate
     - 512 x 4 = 2,048 at half rate
   * - FFT, 9 stages with about 16 cycles of drain each
     - 9 x (256 + 16), about 2,450
     - 9 x (512 + 16), about 4,750
   * - Separation and accumulation, 256 bins
     - 256 x 2 + pipeline, about 530
     - 256 x 4 + pipeline, about 1,050
   * - Processing, last beat to last bank write
     - about 2,980
     - about 5,800
   * - Available
     - 4,096
     - 8,192
   * - Margin
     - about 1,100 (27%)
     - about 2,400 (29%)

The drain and pipeline figures are the plan's estimates and are replaced by
the measured ones. The workload run reads ``FRAME_CYCLES`` after its sweep and
prints ``FIGURE frame_cycles N``, which must not exceed 4,096 with two
butterflies. If the trial synthesis sets ``BUTTERFLIES`` to 1, that limit
becomes 8,192. With two butterflies, legal traffic cannot make a slice
overrun.

A sweep of F frames takes F x 1,024 cycles of input, then the processing of
the last frame, and the dump ends at most 1,033 ``clk_core`` cycles after the
sweep (see `Top level`_). An eight-frame sweep thus takes about 12,200 cycles,
and the longest sweep (65,536 frames) about 67 ms.

Number range and headroom
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Largest value
     - Beyond it
   * - I and Q
     - 16 bits signed
     - magnitude 46,341 at -32,768 - j32,768
     -
   * - CORDIC x and y
     - 21 bits, 2 fraction bits
     - 4 x 76,312 = 305,250
     - cannot occur
   * - Magnitude
     - 17 bits unsigned, gain 1.6468
     - 76,312
     - cannot occur
   * - Phase
     - 16 bits a turn
     - one turn
     - wraps, as intended
   * - AM
     - 16 bits signed
     - 32,767 magnitude units from ``A_NOM``
     - saturates
   * - PM
     - 16 bits signed
     - half a turn from the ramp
     - wraps
   * - Window
     - unsigned Q1.15
     - 1.0 (0x8000) in normal use
     - windowed values saturate
   * - FFT data
     - 16 bits signed, halved at each stage
     - 1.41 times full scale after a rotation
     - saturates
   * - Twiddle
     - Q1.15
     - 0x7FFF for 1.0
     -
   * - X_AM and X_PM
     - 16 bits signed
     - 32,768 in one rounding case
     - saturates
   * - Product
     - 33 bits signed
     - 2^31
     - exact
   * - Product after ``PROD_SHIFT``
     - 32 bits signed
     - 2^(31 - ``PROD_SHIFT``)
     - saturates, sets overflow
   * - Bank part
     - 32 bits signed
     - 2^31 - 1
     - saturates, sets overflow
   * - Snapshot part
     - 64 bits signed
     - 2^63 - 1
     - wraps

The CORDIC keeps its gain of 1.6468, so the largest input vector
(46,341) reads 76,312, which fits 17 unsigned bits with a margin of 1.7, and a
full-scale tone of amplitude 32,767 reads 53,959. ``A_NOM`` is programmed in
the same units. AM saturates when the magnitude is more than 32,767 units
(19,898 input LSB) from ``A_NOM``.

PM is the phase less the upper 16 bits of the carrier ramp, read as a signed
number, so it wraps by a full turn when the deviation passes half a turn.
Because the ramp is loaded from the measured phase of beat 0, PM starts at
minus the upper half of ``PHASE0`` (zero in normal use) and has half a turn of
room on either side. An error of e LSB in ``FREQ`` drifts by e x 2^25 / 2^32 =
e/128 turns over the longest sweep (2^25 beats), so ``FREQ`` must match the
carrier to well within 64 LSB per beat.

A window coefficient above 1.0 can make windowed values saturate, which the
full-scale test case uses on purpose.

Each FFT stage halves its outputs, which scales the transform by 1/512. The
halved sum of two 16-bit values always fits 16 bits. The rotated difference
can reach 1.41 times full scale, because the difference of two full-scale
values has a part of up to 65,535 and the twiddle can turn a difference at 45
degrees onto an axis. For example, x[64] = 32,767 + j32,767 and
x[320] = -32,768 - j32,768 with W^64 give 46,339 in stage 1. Each butterfly
output is therefore saturated to 16 bits. This saturation is not flagged.

X_AM and X_PM are halved sums and differences of two 16-bit values. They fit
16 bits except for a difference of 65,535, which rounds to 32,768 and
saturates. A product A conj(B) has parts of up to 2 x 2^30 = 2^31, exact in 33
bits.

After ``PROD_SHIFT`` = S the largest product is 2^(31-S), and a 32-bit bank
part holds 2^S - 1 such frames before it saturates. A slice receives
``FRAMES`` / ``SLICES`` frames of a sweep (``SLICES`` is 4 in the full size and
2 in the derivative), so no bank can saturate while ``FRAMES`` / ``SLICES`` is
below 2^S. The largest product needs both X values at -32,768 in both parts,
and real spectra lie far below it, so you can often use a smaller shift and
keep more resolution. ``SNAP_FLAGS`` tells you whether a sweep saturated.

.. list-table::
   :header-rows: 1

   * - ``PROD_SHIFT``
     - Largest product after the shift
     - Frames a bank holds at that product
     - Largest ``FRAMES`` that cannot saturate, four slices
     - Largest ``FRAMES`` that cannot saturate, two slices
   * - 2
     - 2^29
     - 3
     - 12
     - 6
   * - 8
     - 2^23
     - 255
     - 1,020
     - 510
   * - 12
     - 2^19
     - 4,095
     - 16,380
     - 8,190
   * - 14
     - 2^17
     - 16,383
     - 65,532
     - 32,766
   * - 15
     - 2^16
     - 32,767
     - 65,536, any legal sweep
     - 65,534
   * - 16
     - 2^15
     - 65,535
     - 65,536, any legal sweep
     - 65,536, any legal sweep

The four slice words of a part sum to at most 2^33 in magnitude, so a 64-bit
snapshot part cannot wrap in fewer than 2^30 accumulating dumps.

Floorplan
~~~~~~~~~

The block is a 6:1 strip between the receiver front end to the north and the
control subsystem to the south. Samples enter on the north edge, and the
register port, the power handshake, the resets and the test pins leave on the
south edge. The slices sit in one row, ``u_slice0`` and ``u_slice1`` west of
the top region and ``u_slice2`` and ``u_slice3`` east of it, with the eastern
two mirrored about the vertical axis.

The figures below rest on the estimates made before trial synthesis
(3,500 um\ :sup:`2` of cells in a slice and 15,000 instances in the top). They
will be replaced by the measured figures of the placed design.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - Slice macros
     - 7,374 um\ :sup:`2`
     - 13 x ``fakeram7_256x32`` at 8.36 x 42 um and 4 x ``fakeram_256x64``
       at 16.72 x 42 um
   * - Slice cells
     - 3,500 um\ :sup:`2`
     - plan's estimate for 24,000 instances
   * - Slice core
     - about 174 x 118 um
     - (7,374 + 3,500) / 0.53 = 20,520 um\ :sup:`2` at 118 um height
   * - North tier
     - 75.2 um of macros
     - 9 x 8.36 um, the input buffer, set A and the twiddles
   * - South tier
     - 100.3 um of macros
     - 4 x 16.72 + 4 x 8.36 um, the banks and set B
   * - Band between tiers
     - 34 um
     - 118 - 2 x 42 um, for the butterflies, separation and products
   * - Top region
     - about 112 x 138 um
     - about 2,200 um\ :sup:`2` of cells (15,000 instances at the slice's
       density) and 5,970 um\ :sup:`2` of macros at 53%
   * - Strip
     - about 830 x 138 um
     - 4 x 174 + 112 + 2 x 10 um long, 118 + 2 x 10 um high

The trial synthesis and placement replaced these estimates as follows. The
slice came out at 14,203 cells (1,865 flops), about 2,000 um\ :sup:`2` with
scan flops, so at 53% it is 153.6 by 118.0 um. That is well under the plan's
24,000 instances, and one butterfly would make it smaller still, so
``BUTTERFLIES`` stays at 2, the setting nearest the estimate. The RTL accepts
only that value and stops elaboration with ``BUTTERFLIES`` = 1. The top
synthesizes to 17,607 cells with the slices as black boxes. The strip keeps
the 6:1 shape of its slot in the chip, so it is 828.8 by 138.0 um and the top
region, sized from the aspect, is about 199 um wide. The logic of the top
region uses about a sixth of its free area, and the rest gives the dump
adder and the channels of the snapshot macros room. The north and south
channels are 9.99 um (37 rows) and the gaps beside the slices 4.3 to 4.5 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - Trial (placed)
   * - Slice cells
     - 24,000 instances, 3,500 um\ :sup:`2`
     - 14,203 cells, 18,728 instances with taps and buffers
   * - Slice outline
     - 174 x 118 um
     - 153.6 x 118.0 um at 54.0%
   * - Top cells
     - 15,000
     - 17,607 cells, 25,813 instances with taps and buffers
   * - Strip
     - 830 x 138 um
     - 828.8 x 138.0 um

Utilization counts cells and macros over the core and is 53% in each slice.
The slice macros are 42 um tall (the snapshot macros 84 um), so a slice of 118
um holds two tiers of macros and a band of logic. The north tier sits by the
input pins and the south tier by the readback pins. The accumulate adders sit
at the pins of the banks. A macro has all its pins on M4 along one 42 um side,
so it is placed only as R0, MY, MX or R180, with that side facing the logic
that uses it. The 50 ps of hold on each macro input needs a few buffers in
front of each pin, and the floorplan leaves room for them.

Only M7 lies above a slice, and M7 runs north and south, so no east-west bus
can cross a slice. Two channels of at most 10 um run the length of the strip.
The north channel carries the broadcast (``in_``, ``tw_``, ``ctl_``) and the
clock trunk. The south channel carries the four readback buses to the top
region, and its band under each slice holds that slice's clamps and isolation
copy. The floorplan script places each clamp in the row of the band nearest
the slice, under the output pin that it takes, and fixes it there. Every
repair keeps the clamps and their input nets as drawn, with no resizing,
merging or buffering, so hold fixing on a path out of a slice goes after the
clamp. Both channels have standard-cell rows on the ``VDD`` grid. In the top
region the sample capture, CORDIC, conditioning and window macro take the
north half, and the dump adder, the snapshot macros, the register port and the
power sequencer the south half.

A 10 um channel has 208 horizontal tracks on M4 (48 nm pitch) and 156 on M6
(64 nm pitch), 364 in all, less what the M6 straps take. Beside an inner slice
the north channel carries the 123 shared broadcast bits, ``slice_rst``,
``test_mode``, ``scan_en`` and six signals for each of the two slices on that
side (``in_valid``, the gated clock and four ``scan_in`` bits), about 138
nets. The south channel carries the 72 outputs of both slices, 144 nets. Both
use less than half of the tracks.

Spare cells
^^^^^^^^^^^

Both levels carry spare cells, so that a logic fix after the base layers are
made needs new metal masks only. The spares stand in clusters of one fixed
mix. Each cluster has its own ``TIELOx1``, which ties every spare input, and
every spare output is left open. The mix holds, with margin, every gate of the
two fixes planned for release 1.4 at the place where each is needed, and the
gates most ECOs ask for.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - Use
   * - ``INVx1``, ``INVx2``
     - 1 each
     - inversion at two drives, the ``test_mode`` inverter of the enable fix
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - buffering and delay at two drives
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``
     - 1 each
     - two-input logic, the frame timer's clear with the loss pulse
   * - ``OR2x2``
     - 2
     - two-input logic
   * - ``AO21x1``
     - 1
     - AND-OR
   * - ``OA21x2``
     - 2, one of them LVT
     - the OR-AND of the enable fix, ``(pwr_ack | ~test_mode) & old_enable``
   * - ``XOR2x1``
     - 1
     - compare and parity
   * - ``AO22x1``
     - 1
     - 2:1 select (the kit has no multiplexer)
   * - ``TIEHIx1``
     - 1
     - a constant 1
   * - ``SDFHx1``
     - 1
     - a register, clocked and on a scan chain
   * - ``TIELOx1``
     - 1
     - the cluster's tie, not a spare

The spares are RVT, like the bulk of the logic, because they leak about a
tenth of what LVT cells do and most fixes land on paths with slack to spare.
The frame timer's clear has at least 132 ps at SS. One OA21 of each cluster
is LVT, because the enable fix replaces an LVT gate on a path with 114.5 ps
in release 1.2, and an RVT OA21 there costs about 30 ps against 14 ps.

A cluster stands at the centroid of each control unit. In the top these are
the power sequencer, the register core on ``clk_core``, the register host on
``clk_reg``, the frame timer, the dump, the dealer, the twiddle loader, the
conditioning and the CORDIC, and there is one beside each slice's isolation
copy in its south band. In a slice they are the sequencer, the status, the
load, the readback and the accumulate control. More clusters are spread until
no placed cell lies more than 60 um from a cluster in the top, or 40 um in a
slice. The clusters are built after the first global placement and before the
scan chains are stitched. Each isolation copy is fixed where that placement
put it, so that its band's cluster and its enable gate stay beside it. Each spare goes on free sites nearest its cluster's
place and is fixed there (FIRM), because detailed placement moves every
placed cell. Every spare but the flop is do-not-touch. The spare flop is an
ordinary member of full scan: it takes its cluster's clock from the tree, its
D pin is tied, and the stitch puts it on a chain like any other flop. Spares
in a slice are on ``VDD_SW`` and those in the top on ``VDD``.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Share of the placed cells, taps and fill aside
   * - Slice
     - 5 at units, 5 spread
     - 170 (10 ties)
     - 1.02% of 16,682
   * - Top
     - 13 at units and bands, 13 spread
     - 442 (26 ties)
     - 1.59% of 27,712

The top's share is above 1%, because its cells lie along two channels of
10 um that run the whole 829 um of the strip, and each channel needs a cluster
about every 113 um to keep every cell within 60 um of one.

Metal-only change of release 1.4
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.4 makes both fixes in the routed top of release 1.3 with spare
cells and wiring alone, so that the chip needs new metal masks only. The
slice does not change. The change starts from the 1.3 top, which ``make
release-1.3`` rebuilds from its commit and checks against the released GDS,
and it is a scripted stage (``flow/eco/metal``) that can be run again from
that database.

``flow/eco/metal/derive.py`` finds the nets of the patch in the routed 1.3
netlist by their logic function, since the layout's repair made copies of
the timer's clear and built the ``test_mode`` tree anew:

.. list-table::
   :header-rows: 1

   * - Fix
     - Cluster
     - Spares
     - Change
   * - Frame timer
     - ``frame_timer``
     - ``AND2x2``, ``NAND2x1``
     - The AND of the inverted clear (``~(rst | start)``) and the inverted
       loss pulse drives the 16 pins by which the timer took the inverted
       clear or one of its copies, one of them a buffer that serves the
       timer alone. The NAND drives the one pin that took the clear itself.
   * - Clamp enable of band n
     - ``band<n>``
     - ``INVx1``, ``OA21x2`` (LVT)
     - The inverter takes the nearest ``test_mode`` net. The OA21 takes
       the nearest ``pwr_ack`` net, the inverter and the old enable gate,
       whose output moves to a new net, and drives the enable net
       ``u_clamp<n>.enable`` with its buffers and 72 clamps.

That is 10 spares, 51 pins and 10 new nets. The replaced gates' outputs are
left as they are: the old enable gates now drive their OA21 alone. No cell is
added, removed, moved or resized, fill and taps included, and the stage
compares every instance with the start after each step. Band 3's inverter is
about 121 um from the nearest ``test_mode`` net, in the south channel under
slice 2, and needs no buffer, because that net's slew stays below the limit
with its case analysis lifted. The patched netlist is proved equal to the
1.4 RTL before the layout is touched. The top's sign-off configuration keeps
the base layers, pins, pin order, outline and clock tree of the routed 1.3
top, so that sign-off itself judges that only the metal changed.

Timing plan
~~~~~~~~~~~

``clk_core`` has 30 ps of setup and 8 ps of hold uncertainty, and timing is
signed off with 5% OCV. Because the slice registers its inputs and outputs,
the top gets 0.6 ns of each cycle for the wire between its flops and the slice
pins. The slice therefore sees its inputs 600 ps after the clock and must
present its outputs 600 ps before the next edge. The wire from the top region
to the far edge of an outer slice is estimated at 0.45 ns with repeaters in
the channel, inside the 0.6 ns, so no signal needs an extra register stage.
The clock tree of the top is balanced against the insertion delay inside each
slice, and a flat timing run across the hierarchy checks both levels together.

The tightest path is the bank read-add-write cycle. Of the 1,000 ps, 30 ps go
to uncertainty, 240 ps to the derated clock-to-read-data of the macro and
55 ps to its derated setup, which leaves 675 ps. The 5% OCV takes about
35 ps of that, so about 640 ps remain for the wire from the read data, the
saturating 32-bit adders of the two parts and the wire to the write pins.
This figure rests on the typical-only macro view and is an estimate. The
other paths to watch are the butterfly multipliers (17 x 16 bits, pipelined
over two or three stages), the CORDIC stages and the 64-bit dump adder.

SLVT cells may make up at most 25% of the instances of each level. They are
spent first on the bank adders and the dump adder.

IR drop budget
~~~~~~~~~~~~~~

The static drop of each rail must stay within 3% at 1.25 times peak power.
Static drop scales with current, so the drop at the measured peak may be
3% / 1.25 = 2.4%. The drops of the two levels add, so the budget is shared as
0.4% inside a slice, fed at its M6 pins, and 2.0% at the top, from the bumps
to the slice pins. The project's own check adds the two levels for each rail.
Peak power is the full-rate workload with all four slices busy.

Bumps lie on a 50 um grid with ``VSS`` on alternate sites. Over the slices the
other sites alternate between ``VDD_SW`` and ``VDD``, so ``VDD_SW`` has one
site in four, about 100 um apart, under about 1.6 W/mm\ :sup:`2`. Over the top
region the other sites are all ``VDD``. A sheet model of the M8 and M9 mesh
puts the drop of ``VDD_SW`` at the slice pins at 1.6 to 2.0% at the measured
peak, while a slice drops about 0.2% inside, which is why the top has the
larger share. Over the slices most of the M8 and M9 tracks go
to ``VDD_SW`` and ``VSS``, and ``VDD`` gets only the width that the channel
rows need. The sign-off sources are points on the M9 straps under each bump,
spread across its pad.

A slice has its own grid of M1 rails, M5 straps over the macros to reach their
M4 pins, and M6 straps, which are its ``VDD`` and ``VSS`` pins. The top has
rails and M5 and M6 straps in its region and in the channels, and an M8 and
M9 mesh over the whole strip that joins the M6 pins of the slices through M7
straps over each slice.

.. list-table::
   :header-rows: 1

   * - Layer
     - Over a slice
     - Over the top region
   * - M9 (vertical, 1.5 um on a 2.5 um step)
     - ``VDD_SW``, ``VSS``, ``VDD`` as 3 : 2 : 1
     - ``VDD`` and ``VSS``
   * - M8 (horizontal, 1.6 um on a 2.6 um step)
     - ``VDD_SW``, ``VSS``, ``VDD`` as 3 : 2 : 1, a ``VDD`` strap in each
       channel
     - the same straps
   * - M7 (vertical, 0.544 um)
     - a ``VDD_SW`` and ``VSS`` pair every 4.32 um, one pair centred on the
       slice
     - ``VDD`` and ``VSS`` every 8.64 um, and a pair in each gap

``VSS`` has twice as many bumps over a slice as ``VDD_SW``, so it needs less
metal for the same drop. Sign-off draws a hardened block's current from the
middle of each of its supply pins, so a strap pair over the middle of each
slice shortens the last stretch of M6. The top routes almost nothing over
the slices, which leaves M7 there free for power.

Each active macro adds an estimate of 0.9 mW (``fakeram7_256x32``), 1.4 mW
(``fakeram_256x64``) or 2.4 mW (``fakeram_256x128``). That is
13 x 0.9 + 4 x 1.4 = 17.3 mW in each slice and 0.9 + 4 x 2.4 = 10.5 mW in
the top. Each macro is counted at its estimate, which is pessimistic for the
snapshot macros, idle during averaging. The kit's Liberty views of the macros
carry a placeholder energy of 1.345 pJ on every clock edge, about 2.7 mW a
macro at 1 GHz, which sign-off would add to these estimates. Sign-off
therefore reads copies of the views with zero internal power
(``make ram-views``), so that each macro counts with its estimate once, plus
its leakage. Timing arcs are the same as in the kit's views.

The 1.1 GHz grade
-----------------

The strip comes in two speed grades. The 1.0 GHz grade is release 1.4. The
1.1 GHz grade runs ``clk_core`` at 0.909 ns at SS, 0.63 V and 100 C, and
keeps every other figure of this plan: the uncertainties and the 5% OCV,
``clk_reg`` at 250 MHz, scan shift at 100 MHz, the three modes, the port
delays, 53% per slice, channels of at most 10 um, the layers, at most 25%
SLVT and 3% of static drop at 1.25 times the grade's own peak. A slice still
has 4,096 cycles a frame, so the grade's sample rate rises with its clock.

The grade is a drop-in for the same place in the chip. It has the RTL and
function of release 1.4, both outlines, the slice places, the pins and their
order (:doc:`pin_order`), the bumps, the grid, the power sources, the macro
places and the spare scheme. The slice's die is not sized from its synthesis
in this grade but takes the 1.0 GHz grade's width of 153.576 um, so that the
strip does not move. Everything else comes from the same scripts with the
grade's settings (``flow/grade_1100.mk``), in a layout of its own at both
levels, so the two grades share no mask layer, no scan chain order and no
spare place.

At 0.909 ns, the bank read-add-write cycle keeps 909 - 30 - 240 - 55 = 584 ps
for the adders and wires, less about 30 ps of OCV, against 640 ps at 1.0 GHz.
Timed at 0.909 ns, the routed 1.4 layouts miss by 63.0 ps in the slice (the
butterfly, the separation adders and the bank cycle) and by 51.7 ps in the
top (the conditioning ramp, the dump adder, the window multiply and the
CORDIC), and the ``pwr_ack`` bound misses by 39.3 ps. Every crossing bound
stays one ``clk_core`` period, because the three or four edges of a loss
rest on it, and loses 91 ps, which leaves each at least 600 ps to spare.

The means are taken in order of their area cost, because the slice's
utilization is at 54.8% and the band ends at 55%. Synthesis keeps the
1.0 GHz period, so that both grades start from one netlist. SLVT, which
keeps each cell's footprint, is placed only by a swap step on the cells of
the paths under 20 ps of setup slack, before each timing repair from the
clock tree on and again at global route, within a budget of 4,000 instances
a level. Repair keeps to RVT and LVT, and hold is repaired after each swap.
The hold padding of ``pwr_ack`` is SLVT too. Its check into ``clk_core``
needs about 270 ps at FF and 520 ps at SS, because the capture flop sits at
the end of a tree balanced against the slices, while its setup bound counts
from the ``clk_reg`` edge without the capture clock's latency. RVT padding
costs about 3.3 ps at SS for each ps at FF and leaves the bound short, and
SLVT padding about 1.6 ps. The slice keeps giving the top 600 ps of each
cycle at its pins, since the flat timing of the 1.4 layouts at 0.909 ns left
the top's side of the boundary paths 86 ps and the slice's own side within
15 ps of meeting, which SLVT closes. The cell area of the slice may grow by
about 30 um\ :sup:`2` over the 1.0 GHz grade's.

Each grade is signed off with its own configurations: ``xsp_slice`` and
``xsp_top`` for 1.0 GHz, ``xsp_slice_1100`` and ``xsp_top_1100`` for
1.1 GHz, whose ``[frozen]`` table holds the grade's pins, pin order and
outline to the 1.0 GHz grade's routed layouts. The benches and the power
workload run at the grade's clock, so every crossing sees the grade's ratio
to ``clk_reg``. Each RAM's power estimate scales with its access rate by 1.1
(0.99, 1.54 and 2.64 mW).

The two-slice derivative
------------------------

``xsp_duo`` is the block with two slices, for receivers that deliver half the
sample rate. Its slices are the 1.0 GHz grade's hardened ``xsp_slice``, with
the same GDS, LEF, Liberty and sign-off run, and its top is a module of its
own made from the units of ``xsp_top`` with ``SLICES`` set to 2. It runs at
1.0 GHz and keeps every figure of the specification but the slice count and
what follows from it (:doc:`interface`). Each slice still receives a frame
every 2 x 2,048 = 4,096 cycles, so the cycle budget of a slice is unchanged,
and ``frame_cycles`` keeps its limit of 4,096.

The package and every file that the slice reads stay as released, because
the derivative's sign-off reads the slice's own run on that RTL. The slice
count and ``ID`` are parameters of the top's units (``SLICE_COUNT`` and
``ID``), whose defaults give the full size, and the logic that only two
slices need sits in generate blocks that vanish at four. The full size's
synthesized top is the same netlist, byte for byte, as before the change, in
both grades. ``xsp_top.sv`` is not edited, so every instance name of the full
size stays.

The outline keeps the strip's height of 137.970 um, the channels of 9.99 um,
the gaps of 4.32 um, the bump grid and its rules, the layers and the grid's
pattern. ``u_slice0`` sits west of the top region and ``u_slice1`` east of
it, mirrored about the vertical axis. The top region is sized from its
content at about 50% of the area between the channels, where the full
size's region, set by the 6:1 aspect, is filled to 42%.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Four snapshot RAMs of 16.72 x 84 um
     - 5,617.9 um\ :sup:`2`
   * - Window RAM of 8.36 x 42 um
     - 351.1 um\ :sup:`2`
   * - Cells with spares, estimate
     - 3,200 um\ :sup:`2`
   * - Top region width, 9,169.0 / (0.50 x 117.990), rounded up to 0.432 um
     - 155.52 um
   * - Die, 153.576 + 4.536 + 155.52 + 4.32 + 153.576
     - 471.528 x 137.970 um, 65,057 um\ :sup:`2` (goal at most 69,000), 3.4:1
   * - Largest top region within the area goal
     - about 183 um

The die is then just over 466 um wide and has ten bump columns, which give
the slices five ``VDD_SW`` sites. Before the first layout, the static drop of
each rail was estimated from the floorplan and its bumps
(``flow/power/ir_estimate.py``), with each slice at its own run's 25.71 mW,
the RAMs at the specification's estimates and the top's cells scaled from the
full size by synthesized area, and the mesh calibrated on the full size's
measured drop. It gave 0.72% on ``VDD``, 1.62% on ``VDD_SW`` and 1.21% on
``VSS`` at peak, within the top's 2.0%, so the grid keeps the full size's
pattern over each slice and the middle. A die of 456 um, with four
``VDD_SW`` sites, estimated 1.46%. The IR limit stays 3% per rail at 1.25
times the derivative's own peak, shared as 0.4% in a slice and 2.0% at the
top, and the window RAM keeps its full-rate estimate, which is pessimistic at
half the rate.

The clocks, modes, port budgets, uncertainties, layers and SLVT cap are the
full size's. The first synthesis of ``xsp_duo`` gave 15,054
cells (3,872 registers), against the ceiling of 30,000 and the estimate of
about 15,000. Its layout runs from the full size's scripts with the
derivative's settings (``flow/duo.mk``), in a build folder of its own
(``make duo-TARGET``), and every script that counts, places or names the
slices takes the count from the design. Its pin order is
:doc:`pin_order_duo`. The first page was derived from the full size's by
``flow/top/pin_order_derive.py``: each pin keeps its edge, its layer and its
distance from the nearest of the top region's west edge, centre and east edge,
to within one pitch of the M5 straps (2.16 um), and each slice takes the scan
pins of the full size's slice at the same place. The page is now written from
the routed DEF, like the full size's.

Hand-off views
--------------

``make handoff`` builds these views from the routed levels and their last
whole sign-off runs, and :doc:`integration` tells how to use them.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Content
   * - GDS
     - ``xsp_top``, ``xsp_slice``
     - The strip merged with the four slices, and the slice alone. The
       macros are empty cells.
   * - LEF
     - ``xsp_top``, ``xsp_slice``
     - Abstracts for chip integration and for the top.
   * - Liberty
     - ``xsp_top``, ``xsp_slice``
     - Timing models at SS, TT and FF, each written in a session of its
       own. Arcs through macros rest on the typical-only views and are
       estimates.
   * - Netlist
     - ``xsp_top``, ``xsp_slice``
     - Final Verilog netlists with the scan chains stitched.
   * - SPEF
     - ``xsp_top``, ``xsp_slice``
     - Parasitics of the routed level. One set of RC rules serves every
       corner.
   * - SDC
     - ``xsp_top``, ``xsp_slice``
     - Standalone constraints by mode (``func``, ``slices_off`` and
       ``scan_shift`` for the top, ``func`` and ``scan_shift`` for the
       slice).
   * - UPF
     - ``xsp_top``
     - The two power domains, their supplies and the isolation of each
       slice, as the layout tool wrote it back after reading it into the
       routed strip.
   * - Pin order
     - ``xsp_top``
     - The pins of the north edge for the receiver front end and of the
       south edge for the control subsystem, west to east, with layer and
       position.
   * - IR maps
     - ``xsp_top``, ``xsp_slice``
     - Static drop of every rail of both levels at the measured peak and at
       1.25 times it, with the worst point of each rail.
