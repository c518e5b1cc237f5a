// Francolin-XSP slice testbench

`timescale 1ns/1ps

module xsp_slice_tb;

  import xsp_pkg::*;

  localparam int WORDS = PRODUCTS * BINS;

  // Processing time bounds, last beat to the first idle cycle
  localparam int FRAME_MIN_CYCLES = 2304;
  localparam int FRAME_MAX_CYCLES = 4096;
  localparam int STAGE1_CYCLES = 264;

  // Ports
  logic        clk_core = 1'b0;
  logic        slice_rst = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [63:0] in_data = '0;
  logic        tw_valid = 1'b0;
  logic [7:0]  tw_addr = '0;
  logic [31:0] tw_data = '0;
  logic        ctl_first = 1'b0;
  logic [4:0]  ctl_shift = '0;
  logic        ctl_rb_req = 1'b0;
  logic [9:0]  ctl_rb_addr = '0;
  wire         rb_valid;
  wire  [63:0] rb_data;
  wire         sts_busy;
  wire         sts_overrun;
  wire         sts_overflow;
  wire  [3:0]  scan_out;

  xsp_slice dut (
    .clk_core     (clk_core),
    .slice_rst    (slice_rst),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_data      (in_data),
    .tw_valid     (tw_valid),
    .tw_addr      (tw_addr),
    .tw_data      (tw_data),
    .ctl_first    (ctl_first),
    .ctl_shift    (ctl_shift),
    .ctl_rb_req   (ctl_rb_req),
    .ctl_rb_addr  (ctl_rb_addr),
    .rb_valid     (rb_valid),
    .rb_data      (rb_data),
    .sts_busy     (sts_busy),
    .sts_overrun  (sts_overrun),
    .sts_overflow (sts_overflow),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'b0),
    .scan_out     (scan_out)
  );

  // Run state
  string  test_name = "";
  int     errors = 0;
  int     seed = 1;
  real    period = 1.0;
  longint cycle = 0;

  // Clock. At a falling edge cycle names the current cycle: inputs driven there are at the pins in
  // it, and outputs read there are its values.
  initial begin
    if (!$value$plusargs("period_ns=%f", period) || period <= 0.0)
      period = 1.0;
    forever #(period / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // Reporting
  task automatic note(input string message);
    $display("[cycle %0d] %s", cycle, message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s, %0d errors", test_name, errors);
      $error("%s failed with %0d errors", test_name, errors);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("[cycle %0d] ERROR %s", cycle, message);
    if (errors >= 25)
      finish_run();
  endtask

  // Random numbers, the same in every simulator
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // Arithmetic of the data path
  function automatic longint rne(input longint value, input int shift);
    longint quotient;
    longint remainder;
    if (shift == 0)
      return value;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    if (remainder > (64'sd1 <<< (shift - 1)) || (remainder == (64'sd1 <<< (shift - 1)) && quotient[0]))
      return quotient + 1;
    return quotient;
  endfunction

  function automatic longint sat(input longint value, input int bits);
    longint high;
    high = (64'sd1 <<< (bits - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  function automatic int bitrev9(input int index);
    int result;
    result = 0;
    for (int b = 0; b < 9; b++)
      if (index & (1 << b))
        result |= 1 << (8 - b);
    return result;
  endfunction

  // Twiddles as the top builds them from a quarter wave
  longint twiddle_re [BINS];
  longint twiddle_im [BINS];

  initial begin
    longint wave [129];
    for (int m = 0; m <= 128; m++) begin
      wave[m] = longint'($floor(32768.0 * $cos(2.0 * 3.14159265358979323846 * m / 512.0) + 0.5));
      if (wave[m] > 32767)
        wave[m] = 32767;
    end
    for (int k = 0; k < BINS; k++) begin
      twiddle_re[k] = k <= 128 ? wave[k] : -wave[256 - k];
      twiddle_im[k] = -wave[k > 128 ? k - 128 : 128 - k];
    end
  end

  // Reference model of one frame: FFT, separation and the four products
  logic [63:0] frame [FRAME_POINTS];
  longint      x_re [2][FRAME_POINTS];
  longint      x_im [2][FRAME_POINTS];
  longint      product_re [PRODUCTS][BINS];
  longint      product_im [PRODUCTS][BINS];
  logic        product_overflow;

  task automatic model_frame(input int shift);
    longint a_re;
    longint a_im;
    longint b_re;
    longint b_im;
    longint d_re;
    longint d_im;
    longint w_re;
    longint w_im;
    longint part_re [2][2];
    longint part_im [2][2];
    longint value;
    int span;
    int m;
    int first;
    int second;
    for (int r = 0; r < 2; r++)
      for (int n = 0; n < FRAME_POINTS; n++) begin
        x_re[r][n] = longint'($signed(frame[n][32 * r +: 16]));
        x_im[r][n] = longint'($signed(frame[n][32 * r + 16 +: 16]));
      end

    // Nine stages in place
    for (int stage = 1; stage <= 9; stage++) begin
      span = 1 << (9 - stage);
      for (int i = 0; i < FRAME_POINTS; i++) begin
        if ((i & span) == 0) begin
          w_re = twiddle_re[(i % span) << (stage - 1)];
          w_im = twiddle_im[(i % span) << (stage - 1)];
          for (int r = 0; r < 2; r++) begin
            a_re = x_re[r][i];
            a_im = x_im[r][i];
            b_re = x_re[r][i + span];
            b_im = x_im[r][i + span];
            d_re = a_re - b_re;
            d_im = a_im - b_im;
            x_re[r][i] = sat(rne(a_re + b_re, 1), 16);
            x_im[r][i] = sat(rne(a_im + b_im, 1), 16);
            x_re[r][i + span] = sat(rne(d_re * w_re - d_im * w_im, 16), 16);
            x_im[r][i + span] = sat(rne(d_re * w_im + d_im * w_re, 16), 16);
          end
        end
      end
    end

    // Separate AM (index 0) and PM (index 1) of each receiver, then form the products
    product_overflow = 1'b0;
    for (int k = 0; k < BINS; k++) begin
      m = (FRAME_POINTS - k) % FRAME_POINTS;
      for (int r = 0; r < 2; r++) begin
        a_re = x_re[r][bitrev9(k)];
        a_im = x_im[r][bitrev9(k)];
        b_re = x_re[r][bitrev9(m)];
        b_im = x_im[r][bitrev9(m)];
        part_re[r][0] = sat(rne(a_re + b_re, 1), 16);
        part_im[r][0] = sat(rne(a_im - b_im, 1), 16);
        part_re[r][1] = sat(rne(a_im + b_im, 1), 16);
        part_im[r][1] = sat(rne(b_re - a_re, 1), 16);
      end
      for (int p = 0; p < PRODUCTS; p++) begin
        first = (p == 0 || p == 2) ? 0 : 1;
        second = (p == 0 || p == 3) ? 0 : 1;
        value = rne(part_re[0][first] * part_re[1][second] + part_im[0][first] * part_im[1][second], shift);
        product_re[p][k] = sat(value, 32);
        product_overflow |= product_re[p][k] != value;
        value = rne(part_im[0][first] * part_re[1][second] - part_re[0][first] * part_im[1][second], shift);
        product_im[p][k] = sat(value, 32);
        product_overflow |= product_im[p][k] != value;
      end
    end
  endtask

  // Expected banks and flags
  longint bank_re [PRODUCTS][BINS];
  longint bank_im [PRODUCTS][BINS];
  logic   overflow_expect = 1'b0;
  logic   overrun_expect = 1'b0;

  task automatic model_accumulate(input logic first);
    longint sum;
    if (first)
      overflow_expect = 1'b0;
    overflow_expect |= product_overflow;
    for (int p = 0; p < PRODUCTS; p++)
      for (int k = 0; k < BINS; k++) begin
        if (first) begin
          bank_re[p][k] = product_re[p][k];
          bank_im[p][k] = product_im[p][k];
        end else begin
          sum = bank_re[p][k] + product_re[p][k];
          bank_re[p][k] = sat(sum, 32);
          overflow_expect |= bank_re[p][k] != sum;
          sum = bank_im[p][k] + product_im[p][k];
          bank_im[p][k] = sat(sum, 32);
          overflow_expect |= bank_im[p][k] != sum;
        end
      end
  endtask

  function automatic logic [63:0] bank_word(input int p, input int k);
    return {32'(bank_im[p][k]), 32'(bank_re[p][k])};
  endfunction

  // Frames of different kinds into frame
  task automatic make_frame(input int kind);
    int scale;
    int bin [4];
    real amplitude [4];
    real phase [4];
    logic [15:0] part [4];
    for (int j = 0; j < 4; j++) begin
      bin[j] = random_below(FRAME_POINTS);
      amplitude[j] = 1000.0 + 31000.0 * real'(random_below(1000)) / 1000.0;
      phase[j] = 6.283185307179586 * real'(random_below(1000)) / 1000.0;
    end
    scale = 1 << (4 + random_below(11));
    for (int n = 0; n < FRAME_POINTS; n++) begin
      for (int j = 0; j < 4; j++) begin
        case (kind)
          0: part[j] = 16'(random32());
          1: part[j] = 16'(random_below(2 * scale) - scale);
          2: part[j] = 16'(longint'($floor(amplitude[j] * $cos(6.283185307179586 * bin[j] * n / 512.0 + phase[j])
                                           + 0.5)));
          default: part[j] = random32() & 1 ? 16'h7FFF : 16'h8000;
        endcase
      end
      frame[n] = {part[3], part[2], part[1], part[0]};
    end
  endtask

  // One constant vector: AM and PM of receiver 0, then of receiver 1
  task automatic make_constant(input logic [15:0] am0, input logic [15:0] pm0, input logic [15:0] am1,
                               input logic [15:0] pm1);
    for (int n = 0; n < FRAME_POINTS; n++)
      frame[n] = {pm1, am1, pm0, am0};
  endtask

  // A tone at one bin in all four parts. Receiver 0 leads receiver 1 by lead quarter turns, so every
  // product is about (amplitude^2 / 4) j^lead.
  task automatic make_tone(input int bin, input real amplitude, input int lead);
    real angle;
    logic [15:0] part [2];
    for (int n = 0; n < FRAME_POINTS; n++) begin
      for (int r = 0; r < 2; r++) begin
        angle = 6.283185307179586 * bin * n / 512.0 + (r == 0 ? 1.5707963267948966 * lead : 0.0);
        part[r] = 16'(longint'($floor(amplitude * $cos(angle) + 0.5)));
      end
      frame[n] = {part[1], part[1], part[0], part[0]};
    end
  endtask

  // Watchdog
  task automatic start_watchdog(input int limit_us);
    int value;
    value = limit_us;
    void'($value$plusargs("watchdog_us=%d", value));
    fork
      begin
        #(value * 1000.0);
        fail($sformatf("watchdog: %0d us passed", value));
        finish_run();
      end
    join_none
  endtask

  // Readback: each request is answered exactly SLICE_RB_LATENCY cycles after it is at the pins
  longint      request_cycle [$];
  logic [9:0]  request_address [$];
  logic [63:0] readback [WORDS];

  always @(negedge clk_core) begin
    if (request_cycle.size() > 0 && cycle == request_cycle[0] + SLICE_RB_LATENCY) begin
      if (rb_valid !== 1'b1)
        fail($sformatf("read of word %h not answered %0d cycles after the request", request_address[0],
                       SLICE_RB_LATENCY));
      readback[request_address[0]] = rb_data;
      void'(request_cycle.pop_front());
      void'(request_address.pop_front());
    end else if (rb_valid !== 1'b0 && slice_rst !== 1'b1) begin
      fail("rb_valid with no request three cycles before");
    end
  end

  // Status monitor. sts_busy rises only for a frame the bench expects to start, sts_overrun changes
  // only just after a frame's last beat, and sts_overflow falls only just after the last beat of a
  // first frame. A reset frees all three.
  longint last_beat_cycle = -100;
  longint first_beat_cycle = -100;
  logic   start_expected = 1'b0;
  logic   status_free = 1'b1;
  logic   busy_seen = 1'b0;
  logic   overflow_seen = 1'b0;
  longint busy_rise_cycle = -1;

  always @(negedge clk_core) begin
    if (slice_rst !== 1'b1 && !status_free) begin
      if (sts_busy === 1'b1 && busy_seen !== 1'b1) begin
        busy_rise_cycle = cycle;
        if (!start_expected || cycle - last_beat_cycle > SLICE_BUSY_LATENCY)
          fail($sformatf("sts_busy rose %0d cycles after the last beat, with no frame to start",
                         cycle - last_beat_cycle));
        start_expected = 1'b0;
      end
      if (cycle - last_beat_cycle > SLICE_BUSY_LATENCY && sts_overrun !== overrun_expect)
        fail($sformatf("sts_overrun %b, expected %b", sts_overrun, overrun_expect));
      if (cycle - first_beat_cycle > SLICE_BUSY_LATENCY && overflow_seen === 1'b1 && sts_overflow !== 1'b1)
        fail("sts_overflow fell outside the start of a first frame");
    end
    busy_seen = sts_busy;
    overflow_seen = sts_overflow;
  end

  // Inputs between beats keep their last values, as the top's slice port holds them
  task automatic beat(input logic [63:0] data, input logic first, input logic sweep_first);
    in_valid = 1'b1;
    in_data = data;
    in_first = first;
    ctl_first = sweep_first;
  endtask

  task automatic idle_input();
    in_valid = 1'b0;
  endtask

  // Send the beats of frame, one every spacing cycles (or spread by gaps of up to gap_max)
  longint beat_cycles[$];

  task automatic send_beats(input logic sweep_first, input int spacing, input int gap_max);
    beat_cycles.delete();
    for (int n = 0; n < FRAME_POINTS; n++) begin
      @(negedge clk_core);
      beat(frame[n], n == 0, sweep_first);
      beat_cycles.push_back(cycle);
      if (n == FRAME_POINTS - 1) begin
        last_beat_cycle = cycle;
        if (sweep_first)
          first_beat_cycle = cycle;
      end
      if (n < FRAME_POINTS - 1) begin
        repeat (spacing - 1) begin
          @(negedge clk_core);
          idle_input();
        end
        if (gap_max > 0)
          repeat (random_below(gap_max + 1)) begin
            @(negedge clk_core);
            idle_input();
          end
      end
    end
    @(negedge clk_core);
    idle_input();
  endtask

  // Processing time, measured on the first frame of a run
  int processing_cycles = 0;
  longint started_beat_cycle = -1;

  // True when a beat of the frame just sent reached the pins in the cycle before one of the first
  // STAGE1_CYCLES cycles of the previous frame's processing, while stage 1 reads the input buffer
  function automatic logic beat_in_stage1();
    if (busy_rise_cycle < 0)
      return 1'b0;
    foreach (beat_cycles[n])
      if (beat_cycles[n] >= busy_rise_cycle - 1 && beat_cycles[n] <= busy_rise_cycle + STAGE1_CYCLES - 2)
        return 1'b1;
    return 1'b0;
  endfunction

  // Send frame and judge it at its end. It must be dropped with sts_overrun exactly when sts_busy is
  // high in the cycle after its last beat, in which its load completes, or when one of its beats
  // came while stage 1 of the previous frame read the input buffer, and must start otherwise.
  task automatic send_frame(input logic sweep_first, input int shift, input int spacing, input int gap_max,
                            input string where, output logic dropped);
    logic was_overrun;
    start_expected = 1'b1;
    send_beats(sweep_first, spacing, gap_max);

    // Cycle last_beat_cycle + 1: the load completes
    dropped = sts_busy === 1'b1 || beat_in_stage1();
    was_overrun = sts_overrun;
    if (sts_overrun !== overrun_expect)
      fail($sformatf("%s: sts_overrun %b before the frame completed, expected %b", where, sts_overrun,
                     overrun_expect));
    if (dropped) begin
      start_expected = 1'b0;
      overrun_expect = 1'b1;
      @(negedge clk_core);
      if (sts_overrun !== 1'b1)
        fail($sformatf("%s: dropped frame, sts_overrun %b a cycle after the load completed", where, sts_overrun));
      note($sformatf("%s: dropped, sts_overrun %b (was %b)", where, sts_overrun, was_overrun));
    end else begin
      while (sts_busy !== 1'b1 && cycle < last_beat_cycle + SLICE_BUSY_LATENCY)
        @(negedge clk_core);
      if (sts_busy !== 1'b1) begin
        fail($sformatf("%s: not started, sts_busy low %0d cycles after the last beat and sts_overrun %b", where,
                       SLICE_BUSY_LATENCY, sts_overrun));
        start_expected = 1'b0;
        overrun_expect = sts_overrun;
        dropped = 1'b1;
        return;
      end
      started_beat_cycle = last_beat_cycle;
      if (sweep_first)
        overrun_expect = 1'b0;
      if (sts_overrun !== overrun_expect)
        fail($sformatf("%s: sts_overrun %b as the frame started, expected %b", where, sts_overrun, overrun_expect));
      model_frame(shift);
      model_accumulate(sweep_first);
      note($sformatf("%s: started, sts_busy %0d cycles after the last beat", where, cycle - last_beat_cycle));
    end
  endtask

  task automatic read_word(input logic [9:0] address);
    ctl_rb_req = 1'b1;
    ctl_rb_addr = address;
    request_cycle.push_back(cycle);
    request_address.push_back(address);
  endtask

  // Wait for the frame in process to end. In the first idle cycle, read the last word it wrote:
  // sts_busy must not fall before that write.
  task automatic wait_done(input string where);
    longint fall;
    while (sts_busy === 1'b1) begin
      @(negedge clk_core);
      if (cycle - started_beat_cycle > FRAME_MAX_CYCLES) begin
        fail($sformatf("%s: still busy %0d cycles after the last beat", where, cycle - started_beat_cycle));
        return;
      end
    end
    fall = cycle;
    read_word({2'd3, 8'd255});
    @(negedge clk_core);
    ctl_rb_req = 1'b0;
    repeat (SLICE_RB_LATENCY) @(negedge clk_core);
    if (readback[{2'd3, 8'd255}] !== bank_word(3, 255))
      fail($sformatf("%s: product 3 bin 255 read in the first idle cycle is %h, expected %h", where,
                     readback[{2'd3, 8'd255}], bank_word(3, 255)));
    if (processing_cycles == 0) begin
      processing_cycles = int'(fall - started_beat_cycle);
      note($sformatf("processing takes %0d cycles from the last beat to the first idle cycle", processing_cycles));
      if (processing_cycles < FRAME_MIN_CYCLES || processing_cycles > FRAME_MAX_CYCLES)
        fail($sformatf("processing takes %0d cycles, outside %0d to %0d", processing_cycles, FRAME_MIN_CYCLES,
                       FRAME_MAX_CYCLES));
    end else if (fall - started_beat_cycle != longint'(processing_cycles)) begin
      fail($sformatf("%s: sts_busy fell %0d cycles after the last beat, the first frame took %0d", where,
                     fall - started_beat_cycle, processing_cycles));
    end
    if (sts_overflow !== overflow_expect)
      fail($sformatf("%s: sts_overflow %b after the frame, expected %b", where, sts_overflow, overflow_expect));
  endtask

  // Read every bank word, one request a cycle, and compare with the model
  task automatic check_banks(input string where);
    int mismatches;
    if (sts_busy !== 1'b0)
      fail($sformatf("%s: bank read while busy", where));
    for (int word = 0; word < WORDS; word++) begin
      @(negedge clk_core);
      read_word(10'(word));
    end
    @(negedge clk_core);
    ctl_rb_req = 1'b0;
    repeat (SLICE_RB_LATENCY + 1) @(negedge clk_core);
    mismatches = 0;
    for (int word = 0; word < WORDS; word++) begin
      if (readback[word] !== bank_word(word / BINS, word % BINS)) begin
        mismatches++;
        if (mismatches <= 6)
          fail($sformatf("%s: product %0d bin %0d is %h, expected %h", where, word / BINS, word % BINS,
                         readback[word], bank_word(word / BINS, word % BINS)));
      end
    end
    if (mismatches > 6)
      fail($sformatf("%s: %0d more bank words differ", where, mismatches - 6));
    note($sformatf("%s: %0d bank words read, %0d differ", where, WORDS, mismatches));
  endtask

  // Reset for cycles, then load the twiddles from the first cycle after it, as the top's power-up does
  task automatic reset_slice(input int cycles);
    status_free = 1'b1;
    start_expected = 1'b0;
    slice_rst = 1'b1;
    repeat (cycles) @(negedge clk_core);
    slice_rst = 1'b0;
    for (int k = 0; k < BINS; k++) begin
      tw_valid = 1'b1;
      tw_addr = 8'(k);
      tw_data = {16'(twiddle_im[k]), 16'(twiddle_re[k])};
      @(negedge clk_core);
    end
    tw_valid = 1'b0;
    if (sts_busy !== 1'b0 || sts_overrun !== 1'b0 || sts_overflow !== 1'b0 || rb_valid !== 1'b0)
      fail($sformatf("status after reset: busy %b, overrun %b, overflow %b, rb_valid %b", sts_busy, sts_overrun,
                     sts_overflow, rb_valid));
    overrun_expect = 1'b0;
    overflow_expect = 1'b0;
    @(negedge clk_core);
    status_free = 1'b0;
  endtask

  // Wait until the given cycle, at a falling edge
  task automatic wait_cycle(input longint target);
    while (cycle < target)
      @(negedge clk_core);
  endtask

  // Beats with no frame open, and in_first or ctl_first held between beats, change nothing
  task automatic stray_beats(input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk_core);
      beat({random32(), random32()}, 1'b0, random32() & 1);
      @(negedge clk_core);
      idle_input();
      in_first = random32() & 1;
      ctl_first = random32() & 1;
    end
    @(negedge clk_core);
    in_first = 1'b0;
    ctl_first = 1'b0;
  endtask

  // Tests

  // Frames of every kind at both rates and several shifts, with stray beats between them
  task automatic test_frames();
    int shifts [5] = '{0, 3, 9, 14, 31};
    logic dropped;
    start_watchdog(400);
    reset_slice(SLICE_RST_CYCLES);
    for (int sweep = 0; sweep < 5; sweep++) begin
      ctl_shift = 5'(shifts[(sweep + seed) % 5]);
      for (int f = 0; f < 3; f++) begin
        make_frame((sweep + f + seed) % 4);
        send_frame(f == 0, shifts[(sweep + seed) % 5], f == 1 ? 2 : 1, f == 2 ? 2 : 0,
                   $sformatf("sweep %0d frame %0d", sweep, f), dropped);
        if (dropped)
          fail("a frame sent after the previous one ended was dropped");
        wait_done($sformatf("sweep %0d frame %0d", sweep, f));
        stray_beats(sweep == 0 && f == 0 ? FRAME_POINTS + 8 : 8);
      end
      check_banks($sformatf("sweep %0d, PROD_SHIFT %0d", sweep, ctl_shift));
    end
  endtask

  // Frames that complete while the previous one is processed are dropped and not accumulated
  task automatic test_overrun();
    logic dropped;
    longint idle_cycle;
    start_watchdog(400);
    reset_slice(SLICE_RST_CYCLES);
    ctl_shift = 5'd6;

    // A first frame, then one that loads after stage 1 and completes while the first is processed
    make_frame(0);
    send_frame(1'b1, 6, 1, 0, "first frame", dropped);
    wait_cycle(last_beat_cycle + 600);
    make_frame(1);
    send_frame(1'b0, 6, 1, 0, "frame loaded during processing", dropped);
    if (!dropped)
      fail("a frame that completed during processing was kept");
    wait_done("first frame");

    // A later frame keeps sts_overrun, which only a first frame clears
    make_frame(2);
    send_frame(1'b0, 6, 1, 0, "frame after the overrun", dropped);
    wait_cycle(last_beat_cycle + 8);

    // Beats from the cycles right after the last beat, while stage 1 holds the input buffer
    make_frame(3);
    send_frame(1'b0, 6, 1, 0, "frame loaded during stage 1", dropped);
    if (!dropped)
      fail("a frame loaded during stage 1 of the previous one was kept");
    wait_done("frame after the overrun");
    check_banks("after two dropped frames");

    // Frames that complete around the end of processing: dropped up to the last busy cycle
    make_frame(1);
    send_frame(1'b1, 6, 1, 0, "first frame of the second sweep", dropped);
    if (sts_overrun !== 1'b0)
      fail("sts_overrun not cleared by a first frame");
    for (int offset = -3; offset <= 1; offset++) begin
      idle_cycle = last_beat_cycle + processing_cycles;
      wait_cycle(idle_cycle + offset - 1 - FRAME_POINTS);
      make_frame(offset & 3);
      send_frame(1'b0, 6, 1, 0, $sformatf("frame completing %0d cycles from the first idle cycle", offset), dropped);
      if (dropped != (offset < 0))
        fail($sformatf("frame completing %0d cycles from the first idle cycle: dropped %b", offset, dropped));
      if (dropped) begin
        wait_done("frame before the boundary");
        make_frame(0);
        send_frame(1'b0, 6, 2, 0, "frame after a drop at the boundary", dropped);
      end
    end
    wait_done("last frame at the boundary");
    check_banks("after frames at the end of processing");
  endtask

  // Accumulations that saturate positive and negative, real and imaginary, in all four banks
  task automatic test_saturate();
    logic dropped;
    start_watchdog(600);
    reset_slice(SLICE_RST_CYCLES);
    ctl_shift = 5'd0;

    // Bin 0 real parts at 2^30 each: the second frame reaches 2^31
    make_constant(16'h8000, 16'h8000, 16'h8000, 16'h8000);
    for (int f = 0; f < 3; f++) begin
      send_frame(f == 0, 0, 1, 0, $sformatf("full-scale DC frame %0d", f), dropped);
      wait_done($sformatf("full-scale DC frame %0d", f));
      if (sts_overflow !== (f > 0))
        fail($sformatf("sts_overflow %b after %0d full-scale DC frames", sts_overflow, f + 1));
    end
    for (int p = 0; p < PRODUCTS; p++)
      if (bank_re[p][0] != 64'sh7FFF_FFFF)
        fail($sformatf("model: product %0d bin 0 real is %h, not saturated", p, bank_re[p][0]));
    check_banks("positive saturation of real parts");

    // A first frame clears sts_overflow
    make_frame(1);
    ctl_shift = 5'd12;
    send_frame(1'b1, 12, 1, 0, "small first frame", dropped);
    wait_done("small first frame");
    if (sts_overflow !== 1'b0)
      fail("sts_overflow not cleared by a first frame");

    // Imaginary parts: receiver 0 leads by a quarter turn, so every product is about +2^28 j
    ctl_shift = 5'd0;
    make_tone(37, 32700.0, 1);
    for (int f = 0; f < 10; f++) begin
      send_frame(f == 0, 0, 1, 0, $sformatf("tone frame %0d", f), dropped);
      wait_done($sformatf("tone frame %0d", f));
    end
    for (int p = 0; p < PRODUCTS; p++)
      if (bank_im[p][37] != 64'sh7FFF_FFFF)
        fail($sformatf("model: product %0d bin 37 imaginary is %h, not saturated", p, bank_im[p][37]));
    if (sts_overflow !== 1'b1)
      fail("sts_overflow low after imaginary parts saturated");
    check_banks("positive saturation of imaginary parts");

    // Both signs the other way round
    make_tone(201, 32700.0, 3);
    for (int f = 0; f < 10; f++) begin
      send_frame(f == 0, 0, 1, 0, $sformatf("lagging tone frame %0d", f), dropped);
      wait_done($sformatf("lagging tone frame %0d", f));
    end
    for (int p = 0; p < PRODUCTS; p++)
      if (bank_im[p][201] != -64'sh8000_0000)
        fail($sformatf("model: product %0d bin 201 imaginary is %h, not saturated", p, bank_im[p][201]));
    check_banks("negative saturation of imaginary parts");
    make_constant(16'h8000, 16'h8000, 16'h7FFF, 16'h7FFF);
    for (int f = 0; f < 3; f++) begin
      send_frame(f == 0, 0, 1, 0, $sformatf("opposite DC frame %0d", f), dropped);
      wait_done($sformatf("opposite DC frame %0d", f));
    end
    check_banks("negative saturation of real parts");
  endtask

  // slice_rst in the middle of a load, with beats going on through it, and in processing
  task automatic test_reset();
    int points [4] = '{1, 200, 510, 511};
    logic dropped;
    start_watchdog(400);
    reset_slice(SLICE_RST_CYCLES);
    ctl_shift = 5'd4;
    make_frame(0);
    send_frame(1'b1, 4, 1, 0, "frame before the resets", dropped);

    // Set sts_overrun, which the reset clears
    make_frame(1);
    send_frame(1'b0, 4, 1, 0, "frame to be dropped", dropped);
    if (!dropped)
      fail("a frame sent right after another was kept");
    wait_done("frame before the resets");

    foreach (points[i]) begin
      make_frame(i % 4);
      status_free = 1'b1;
      start_expected = 1'b0;
      fork
        begin
          send_beats(1'b1, 1, 0);
          repeat (3) begin
            @(negedge clk_core);
            beat({random32(), random32()}, 1'b1, 1'b1);
            @(negedge clk_core);
            idle_input();
          end
        end
        begin
          wait_cycle(cycle + points[i]);
          note($sformatf("slice_rst at beat %0d of a load", points[i]));
          slice_rst = 1'b1;
          wait_cycle(cycle + FRAME_POINTS);
        end
      join
      reset_slice(SLICE_RST_CYCLES);

      // The next frame is processed from its own beats alone
      make_frame((i + 1) % 4);
      send_frame(1'b1, 4, 1 + i % 2, 0, $sformatf("first frame after a reset at beat %0d", points[i]), dropped);
      wait_done($sformatf("first frame after a reset at beat %0d", points[i]));
      make_frame((i + 2) % 4);
      send_frame(1'b0, 4, 1, 0, $sformatf("second frame after a reset at beat %0d", points[i]), dropped);
      wait_done($sformatf("second frame after a reset at beat %0d", points[i]));
      check_banks($sformatf("after a reset at beat %0d of a load", points[i]));
    end

    // Reset in the FFT and in the accumulation
    for (int delay = 900; delay <= 2700; delay += 1800) begin
      make_frame(2);
      send_frame(1'b1, 4, 1, 0, "frame cut by a reset", dropped);
      status_free = 1'b1;
      wait_cycle(last_beat_cycle + delay);
      note($sformatf("slice_rst %0d cycles after the last beat", delay));
      reset_slice(SLICE_RST_CYCLES);
      make_frame(3);
      send_frame(1'b1, 4, 1, 0, "first frame after a reset in processing", dropped);
      wait_done("first frame after a reset in processing");
      check_banks($sformatf("after a reset %0d cycles into processing", delay));
    end
  endtask

  // Frames whose load starts during or right after stage 1 of the previous one and completes after
  // that frame has ended: dropped exactly when a beat came while stage 1 read the input buffer
  task automatic test_slow_load();
    logic dropped;
    longint previous;
    start_watchdog(400);
    reset_slice(SLICE_RST_CYCLES);
    ctl_shift = 5'd5;
    for (int offset = -1; offset <= 2; offset++) begin
      make_frame(offset + 1);
      send_frame(offset == -1, 5, 1, 0, $sformatf("frame before a slow one, case %0d", offset), dropped);
      previous = last_beat_cycle;
      fork
        wait_done($sformatf("frame before a slow one, case %0d", offset));
        begin
          // Slow frame: the first beat 20 cycles after the last one, or at the end of stage 1
          repeat (2) @(negedge clk_core);
          if (offset < 0)
            wait_cycle(previous + 20);
          else
            wait_cycle(busy_rise_cycle + STAGE1_CYCLES - 3 + offset);
          make_frame(offset + 5);
          send_frame(1'b0, 5, 7, 0, $sformatf("slow frame, case %0d", offset), dropped);
        end
      join
      note($sformatf("slow frame %0d: beats from cycle %0d, one every 7, the previous frame busy from %0d: dropped %b",
                     offset, last_beat_cycle - 7 * (FRAME_POINTS - 1), busy_rise_cycle, dropped));
      if (dropped != (offset <= 0))
        fail($sformatf("slow frame %0d: dropped %b", offset, dropped));
      if (!dropped)
        wait_done($sformatf("slow frame %0d", offset));
      check_banks($sformatf("after slow frame %0d", offset));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "frames";
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    note($sformatf("test %s, seed %0d", test_name, seed));
    repeat (3) @(negedge clk_core);
    case (test_name)
      "frames":    test_frames();
      "overrun":   test_overrun();
      "saturate":  test_saturate();
      "reset":     test_reset();
      "slow_load": test_slow_load();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
