// Francolin-XSP bench drivers and checks

  // Design under test, set by the top-level bench before it includes this file. A bench that sets
  // nothing tests the full size. A two-slice bench also defines XSP_BENCH_TWO_SLICES, which leaves
  // out every name of slices 2 and 3.
`ifndef XSP_BENCH_DUT
`define XSP_BENCH_DUT xsp_top
`endif
`ifndef XSP_BENCH_ID
`define XSP_BENCH_ID 32'h5853_5001
`endif
`ifndef XSP_BENCH_SLICES
`define XSP_BENCH_SLICES 4
`endif
`ifndef XSP_BENCH_SPACING
`define XSP_BENCH_SPACING 2
`endif

  // Slice count, the fewest cycles from one beat to the next, and the scan chains: four a slice
  // and four of the top
  localparam int SLICES       = `XSP_BENCH_SLICES;
  localparam int BEAT_SPACING = `XSP_BENCH_SPACING;
  localparam int SCAN_BITS    = 4 * SLICES + 4;
  localparam int CLAMP_BITS   = 72 * SLICES;

  // Register map
  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CMD          = 16'h0001;
  localparam logic [15:0] ADDR_CONFIG       = 16'h0002;
  localparam logic [15:0] ADDR_FRAMES       = 16'h0003;
  localparam logic [15:0] ADDR_STATUS       = 16'h0004;
  localparam logic [15:0] ADDR_SWEEP_COUNT  = 16'h0005;
  localparam logic [15:0] ADDR_PROTO_COUNT  = 16'h0006;
  localparam logic [15:0] ADDR_FRAME_COUNT  = 16'h0007;
  localparam logic [15:0] ADDR_SNAP_FLAGS   = 16'h0008;
  localparam logic [15:0] ADDR_FRAME_CYCLES = 16'h0009;
  localparam logic [15:0] ADDR_A_NOM0       = 16'h0010;
  localparam logic [15:0] ADDR_A_NOM1       = 16'h0011;
  localparam logic [15:0] ADDR_FREQ0        = 16'h0012;
  localparam logic [15:0] ADDR_FREQ1        = 16'h0013;
  localparam logic [15:0] ADDR_PHASE0_0     = 16'h0014;
  localparam logic [15:0] ADDR_PHASE0_1     = 16'h0015;
  localparam logic [15:0] ADDR_WINDOW       = 16'h0100;
  localparam logic [15:0] ADDR_SNAPSHOT     = 16'h1000;
  localparam logic [31:0] ID_VALUE          = `XSP_BENCH_ID;

  // Writable bits
  localparam logic [31:0] CONFIG_MASK = 32'h0000_011F;
  localparam logic [31:0] FRAMES_MASK = 32'h0001_FFFF;
  localparam logic [31:0] A_NOM_MASK  = 32'h0001_FFFF;
  localparam logic [31:0] FRAMES_RESET = 32'd4;

  // Commands
  localparam logic [31:0] CMD_START      = 32'h1;
  localparam logic [31:0] CMD_POWER_UP   = 32'h2;
  localparam logic [31:0] CMD_POWER_DOWN = 32'h4;
  localparam logic [31:0] CMD_CLEAR      = 32'h8;

  // Status bits
  localparam logic [31:0] ST_ON            = 32'h001;
  localparam logic [31:0] ST_PWR_BUSY      = 32'h002;
  localparam logic [31:0] ST_SWEEP         = 32'h004;
  localparam logic [31:0] ST_DUMP          = 32'h008;
  localparam logic [31:0] ST_SNAP_VALID    = 32'h010;
  localparam logic [31:0] ST_START_REFUSED = 32'h020;
  localparam logic [31:0] ST_PDOWN_REFUSED = 32'h040;
  localparam logic [31:0] ST_PROTO_ERR     = 32'h080;
  localparam logic [31:0] ST_PWR_LOST      = 32'h100;
  localparam logic [31:0] ST_OVERRUN       = 32'h200;
  localparam logic [31:0] ST_OVERFLOW      = 32'h400;
  localparam logic [31:0] ST_STATE         = ST_ON | ST_PWR_BUSY | ST_SWEEP | ST_DUMP;

  // After a reset the power handshake may still be completing, so PWR_BUSY is left out
  localparam logic [31:0] ST_AFTER_RESET   = ~ST_PWR_BUSY;

  // Indices into the sticky bits 8:5
  localparam int STICKY_START_REFUSED = 0;
  localparam int STICKY_PDOWN_REFUSED = 1;
  localparam int STICKY_PROTO_ERR     = 2;
  localparam int STICKY_PWR_LOST      = 3;

  // Minimum reset lengths
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES  = 4;

  // Time limits. Access limits are clk_reg cycles, the rest clk_core cycles.
  localparam int     ACCESS_CYCLES       = 16;
  localparam int     SNAPSHOT_CYCLES     = 700;
  localparam longint DUMP_MIN_CYCLES     = 1024;
  localparam longint DUMP_MAX_CYCLES     = 1600;
  localparam longint FRAME_MIN_CYCLES    = 2304;
  localparam longint FRAME_MAX_CYCLES    = 4096;
  localparam longint POWER_UP_MIN_CYCLES = 272;
  localparam longint POWER_UP_MAX_CYCLES = 1500;
  localparam longint POLL_SLACK_CYCLES   = 48;
  localparam int     LOSS_REG_CYCLES     = 12;

  // Case files
  localparam int CFG_WORDS  = 1024;
  localparam int STIM_WORDS = 32768;
  localparam int EXP_WORDS  = 4096;
  localparam int META_WORDS = 64;
  localparam int SNAP_WORDS = 1024;
  localparam logic [47:0] CFG_END = 48'hFFFF_FFFF_FFFF;

  // Ports. The inputs that class methods drive come from an interface, because Verilator
  // schedules no logic on a module variable written by a class method but does on a virtual
  // interface.
  xsp_bench_if drive ();

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  wire         rst_core_n = drive.rst_core_n;
  wire         rst_reg_n = drive.rst_reg_n;
  wire         smp_valid = drive.smp_valid;
  wire  [63:0] smp_data = drive.smp_data;
  wire         reg_req = drive.reg_req;
  wire         reg_we = drive.reg_we;
  wire  [15:0] reg_addr = drive.reg_addr;
  wire  [31:0] reg_wdata = drive.reg_wdata;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         pwr_req;
  logic        pwr_ack = 1'b0;
  wire         test_mode = drive.test_mode;
  logic        scan_en = 1'b0;
  logic [SCAN_BITS-1:0] scan_in = '0;
  wire  [SCAN_BITS-1:0] scan_out;

  `XSP_BENCH_DUT dut (
    .clk_core   (clk_core),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .pwr_req    (pwr_req),
    .pwr_ack    (pwr_ack),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run state
  string  test_name = "";
  int     errors = 0;
  int     seed = 1;
  real    core_period = 1.0;
  real    reg_phase = 1.37;
  longint core_cycles = 0;
  longint reg_cycles = 0;
  logic   x_checks = 1'b0;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0)
      core_period = 1.0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // Offset clk_reg by an odd phase, varied by the seed so that crossings land differently. Its
  // first rising edge comes at that phase, so that at power-on it can come ahead of clk_core's.
  initial begin
    if ($value$plusargs("seed=%d", seed))
      reg_phase = 0.37 + 0.2 * (seed % 17);
    #(reg_phase);
    forever begin
      clk_reg = ~clk_reg;
      #2.0;
    end
  end

  // Drop both reset pins 1 ps after time 0. The reset synchronizers' cell models assert on the
  // falling edge, and would leave a low level present from time 0 unseen until the first clock
  // edge, which at power-on lets the logic behind them run one edge out of reset.
  initial begin
    drive.rst_core_n = 1'b1;
    drive.rst_reg_n = 1'b1;
    #0.001;
    drive.rst_core_n = 1'b0;
    drive.rst_reg_n = 1'b0;
  end

  always @(posedge clk_core) core_cycles <= core_cycles + 1;
  always @(posedge clk_reg) reg_cycles <= reg_cycles + 1;

  // Reporting
  task automatic note(input string message);
    $display("[%t] %s", $realtime, message);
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

  // A run stops at its 25th error, or at the number that +error_limit gives
  int error_limit = 25;

  initial
    void'($value$plusargs("error_limit=%d", error_limit));

  task automatic fail(input string message);
    errors++;
    $display("[%t] ERROR %s", $realtime, message);
    if (errors >= error_limit)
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
    logic [31:0] value;
    value = random32() % 32'(limit);
    return int'(value);
  endfunction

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

  // Case files
  logic [47:0]  case_cfg  [CFG_WORDS];
  logic [63:0]  case_stim [STIM_WORDS];
  logic [127:0] case_exp  [EXP_WORDS];
  logic [31:0]  case_meta [META_WORDS];
  string        case_name = "";
  int           case_sweeps = 0;
  int           case_frames = 0;
  logic         case_accum = 1'b0;
  int           case_cfg_count = 0;

  // Expected state of the block
  logic [127:0] snap_model [SNAP_WORDS];
  logic         snap_known = 1'b0;
  logic         snap_valid_expect = 1'b0;
  logic [7:0]   flags_expect = '0;
  logic         flags_known = 1'b1;
  logic         flags_free = 1'b0;
  logic [3:0]   sticky_expect = '0;
  logic [3:0]   sticky_free = '0;
  int           sweep_count_expect = 0;
  int           proto_count_expect = 0;
  logic [31:0]  config_expect = '0;
  logic [31:0]  frames_expect = FRAMES_RESET;
  logic         sweep_accum = 1'b0;

  // Host side of the register port
  logic        host_hold = 1'b0;
  logic        host_busy = 1'b0;
  logic        host_dropped = 1'b0;
  int          host_latency = 0;
  realtime     host_ack_time = 0;

  // Times of the last core reset
  realtime core_reset_start = 0;
  realtime core_reset_end = 0;
  longint  core_reset_end_cycle = 0;

  // Host traffic beside a test
  logic   traffic_stop = 1'b0;

  // Sample driver state
  int     beats_sent = 0;
  logic   beats_done = 1'b0;
  longint last_beat_cycle = 0;
  int     injected = 0;
  int     injected_at [8] = '{default: 0};

  // Sweep timing as seen by polling
  longint dump_seen_cycle = 0;
  longint done_cycle = 0;

  // Register port monitor: sampled at the falling edge, so each sample holds the request that the
  // block saw at the rising edge before it and the acknowledge that it drove there
  logic        reg_reset_at_edge = 1'b0;
  logic        core_reset_at_edge = 1'b0;
  int          reg_reset_edges = 0;
  int          core_reset_edges = 0;
  realtime     core_reset_first_edge = 0;
  logic        mon_reg_valid = 1'b0;
  logic        mon_ack = 1'b0;
  logic [31:0] mon_rdata = '0;

  // Cleared while scan shift moves the port's flops and the request register, which then follow
  // the chains and not the protocol
  logic        port_checks = 1'b1;

  // From a fall of pwr_ack until the loss acts the slice outputs pass their clamps, so
  // slice_unclamped spares the slices' scan_out bits the check for unknowns. A bench that forces
  // the slice outputs unknown from a fall sets loss_hides_slices.
  logic        slice_unclamped = 1'b0;
  logic        loss_hides_slices = 1'b0;

  always @(posedge clk_reg) begin
    reg_reset_at_edge <= (rst_reg_n !== 1'b1);
    core_reset_at_edge <= (rst_core_n !== 1'b1);
    reg_reset_edges <= (rst_reg_n !== 1'b1) ? reg_reset_edges + 1 : 0;
    core_reset_edges <= (rst_core_n !== 1'b1) ? core_reset_edges + 1 : 0;
    if (rst_core_n !== 1'b1 && core_reset_edges == 0)
      core_reset_first_edge = $realtime;
  end

  always @(negedge clk_reg) begin
    // A reset present from time 0 has no falling edge, so it may take a second clock edge to act
    if (port_checks && reg_reset_at_edge) begin
      if (reg_ack !== 1'b0 && reg_reset_edges > 1)
        fail($sformatf("reg_ack %b after two edges in rst_reg_n", reg_ack));
    end else if (port_checks && mon_reg_valid) begin
      if (mon_ack === 1'b0 && reg_ack === 1'b1 && reg_req !== 1'b1)
        fail("reg_ack rose without reg_req");
      // The host half is in reset from the second clk_reg edge after rst_core_n falls, so the
      // acknowledge of an access that the core executed before its reset may rise at the first
      if (mon_ack === 1'b0 && reg_ack === 1'b1 && core_reset_at_edge && core_reset_edges > 1)
        fail("reg_ack rose while rst_core_n was low");
      if (mon_ack === 1'b1 && reg_req === 1'b0 && reg_ack !== 1'b0)
        fail("reg_ack did not fall in the cycle after reg_req was seen low");
      if (mon_ack === 1'b1 && reg_req === 1'b1 && reg_ack !== 1'b1)
        fail("reg_ack fell while reg_req was high");
      if (mon_ack === 1'b1 && reg_ack === 1'b1 && reg_rdata !== mon_rdata)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", mon_rdata, reg_rdata));
      if (mon_ack !== 1'b1 && reg_ack !== 1'b1 && reg_rdata !== mon_rdata)
        fail($sformatf("reg_rdata changed from %h to %h without reg_ack rising", mon_rdata, reg_rdata));
      if (mon_ack === 1'b1 && reg_ack === 1'b0 && reg_rdata !== mon_rdata)
        fail($sformatf("reg_rdata changed from %h to %h as reg_ack fell", mon_rdata, reg_rdata));
    end
    if (x_checks) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail($sformatf("reg_rdata %h unknown with reg_ack", reg_rdata));
      if ($isunknown(slice_unclamped ? scan_out[SCAN_BITS-1:4*SLICES] : scan_out))
        fail($sformatf("scan_out %h unknown", scan_out));
    end
    mon_reg_valid <= !reg_reset_at_edge;
    mon_ack <= reg_ack;
    mon_rdata <= reg_rdata;
  end

  // Power controller, with long delays. An unknown request at power-on counts as a request.
  // After a loss it waits for pwr_req low, but a request still high LOSS_ANSWER_CYCLES after
  // the loss is taken as a new one, because a core reset holds the request through a loss.
  localparam int LOSS_ANSWER_CYCLES = 16;
  int     pwr_up_cycles = 400;
  int     pwr_down_cycles = 300;
  logic   pwr_enable = 1'b1;
  logic   pwr_loss_request = 1'b0;
  logic   pwr_loss_wait = 1'b0;
  int     pwr_count = 0;
  longint ack_rise_cycle = -1;
  longint ack_fall_cycle = -1;
  longint ack_rise_core = -1;
  longint loss_cycle = -1;

  always @(negedge clk_reg) begin
    if (pwr_loss_request) begin
      pwr_loss_request = 1'b0;
      pwr_loss_wait <= 1'b1;
      pwr_count <= 0;
      if (pwr_ack) begin
        pwr_ack <= 1'b0;
        ack_fall_cycle <= reg_cycles;
        loss_cycle <= reg_cycles;
      end
    end else if (pwr_loss_wait) begin
      if (pwr_req === 1'b0 || pwr_count + 1 >= LOSS_ANSWER_CYCLES) begin
        pwr_loss_wait <= 1'b0;
        pwr_count <= 0;
      end else begin
        pwr_count <= pwr_count + 1;
      end
    end else if (!pwr_enable) begin
      pwr_count <= 0;
    end else if (!pwr_ack && pwr_req !== 1'b0) begin
      if (pwr_count + 1 >= pwr_up_cycles) begin
        pwr_ack <= 1'b1;
        pwr_count <= 0;
        ack_rise_cycle <= reg_cycles;
        ack_rise_core <= core_cycles;
      end else begin
        pwr_count <= pwr_count + 1;
      end
    end else if (pwr_ack && pwr_req === 1'b0) begin
      if (pwr_count + 1 >= pwr_down_cycles) begin
        pwr_ack <= 1'b0;
        pwr_count <= 0;
        ack_fall_cycle <= reg_cycles;
      end else begin
        pwr_count <= pwr_count + 1;
      end
    end else begin
      pwr_count <= 0;
    end
  end

  // Loss at a chosen clk_core edge. A case sets cut_armed at a falling edge of clk_core, and the
  // rising edge after it drops pwr_ack cut_delay ns later. cut_edge keeps that edge's number in
  // core_cycles. With cut_miss set, the first stage of the acknowledge synchronizer keeps its old
  // value through the next edge as well, as if the fall had missed its setup there.
  logic   cut_armed = 1'b0;
  logic   cut_miss = 1'b0;
  logic   cut_missed = 1'b0;
  real    cut_delay = 0.25;
  longint cut_edge = -1;
  event   ack_cut;

  always @(posedge clk_core) begin
    if (cut_armed) begin
      cut_armed = 1'b0;
      #(cut_delay);
      if (pwr_ack !== 1'b1)
        fail($sformatf("cut of pwr_ack with pwr_ack %b", pwr_ack));
      cut_edge = core_cycles;
      cut_missed = cut_miss;
      pwr_ack <= 1'b0;
      ack_fall_cycle <= reg_cycles;
      loss_cycle <= reg_cycles;
      pwr_loss_request = 1'b1;
      slice_unclamped = 1'b1;
      -> ack_cut;
      if (cut_miss)
        note($sformatf("pwr_ack dropped %0.3f ns after clk_core edge %0d, the first synchronizer stage missing it",
                       cut_delay, core_cycles));
      else
        note($sformatf("pwr_ack dropped %0.3f ns after clk_core edge %0d", cut_delay, core_cycles));
      repeat (3 + cut_missed) @(posedge clk_core);
      slice_unclamped = 1'b0;
    end
  end

  // Power handshake monitor. A fall of pwr_req with pwr_ack low is allowed only after a loss.
  // pwr_req carries the request register from the second clk_reg edge after power-on, because
  // its synchronizer starts with any value. Its rules hold from its first known value there on,
  // so a request that comes up high must stay high until pwr_ack rises.
  logic mon_pwr_req = 1'bx;
  logic mon_pwr_ack = 1'b0;
  logic pwr_req_known = 1'b0;
  logic pwr_req_first = 1'bx;
  logic test_mode_seen = 1'b0;

  always @(negedge clk_reg) begin
    if (test_mode === 1'b1) begin
      if (pwr_req !== 1'b1)
        fail($sformatf("pwr_req %b in test_mode", pwr_req));
      test_mode_seen <= 1'b1;
    end else if (test_mode_seen) begin
      test_mode_seen <= 1'b0;
    end else if (pwr_req_known && port_checks) begin
      if ($isunknown(pwr_req))
        fail("pwr_req unknown after it was known");
      if (mon_pwr_req === 1'b0 && pwr_req === 1'b1 && pwr_ack !== 1'b0)
        fail("pwr_req rose while pwr_ack was high");
      // A loss since the last sample has not reached pwr_loss_wait yet, so pwr_ack high at that
      // sample allows the fall as well
      if (mon_pwr_req === 1'b1 && pwr_req === 1'b0 && pwr_ack !== 1'b1 && mon_pwr_ack !== 1'b1 && !pwr_loss_wait)
        fail("pwr_req fell before pwr_ack rose");
    end
    if (!pwr_req_known && reg_cycles >= 2 && !$isunknown(pwr_req)) begin
      pwr_req_known <= 1'b1;
      pwr_req_first <= pwr_req;
    end
    mon_pwr_req <= pwr_req;
    mon_pwr_ack <= pwr_ack;
  end

  // Time of the last fall of pwr_req and of the last rising edge of clk_core
  realtime pwr_req_fall_time = -1.0;
  realtime core_rise_time = 0;

  always @(negedge pwr_req)
    if (pwr_req === 1'b0)
      pwr_req_fall_time = $realtime;

  always @(posedge clk_core)
    core_rise_time = $realtime;

  // Start state and first clock edges, for the power-on case. The probe has no initial value, so
  // it starts as the simulator starts every register: zeros by default, ones or random under its
  // reset options, unknown in four states.
  logic [63:0] start_probe;
  realtime     first_core_edge = -1.0;
  realtime     first_reg_edge = -1.0;

  always @(posedge clk_core)
    if (first_core_edge < 0.0)
      first_core_edge = $realtime;

  always @(posedge clk_reg)
    if (first_reg_edge < 0.0)
      first_reg_edge = $realtime;

  // Probes of the isolation copies, the clamps and the frame timer. The RTL names them directly,
  // and a netlist through a file that tests/iso/netlist_probes.py writes from it. A forced
  // variable keeps its value until the flop assigns it again, where a forced output of a cell
  // returns to the cell's state at once, so the RTL lets go of the synchronizer stage an edge
  // earlier than a netlist does.
`ifdef XSP_RTL_PROBES
`define XSP_PROBES
  localparam int ACK_HOLD_EDGES = 1;
  wire [SLICES-1:0]       probe_copies;
  wire [CLAMP_BITS-1:0]   probe_clamp_a;
  wire [CLAMP_BITS-1:0]   probe_clamp_y;
  wire [SLICES-1:0]       probe_pending = dut.u_frame_timer.pending_q;
  wire [16*SLICES+47:0]   probe_pipeline;
  wire [15:0]             probe_frame_cycles = dut.u_frame_timer.frame_cycles;
  wire                    probe_sweep = dut.u_dealer.sweep;

  assign probe_copies[1:0] = {dut.u_iso1.iso_q, dut.u_iso0.iso_q};
  assign probe_clamp_a[143:0] = {dut.u_clamp1.slice_side, dut.u_clamp0.slice_side};
  assign probe_clamp_y[143:0] = {dut.u_clamp1.top_side, dut.u_clamp0.top_side};
  assign probe_pipeline[79:0] = {dut.u_frame_timer.candidate_q[1], dut.u_frame_timer.candidate_q[0],
                                 dut.u_frame_timer.pair_q[1], dut.u_frame_timer.pair_q[0],
                                 dut.u_frame_timer.largest_q};

  // Slices 2 and 3 of the full size. Verilator resolves hierarchical names in generate branches
  // that are not taken as well, so the two-slice bench removes these before they are parsed.
`ifndef XSP_BENCH_TWO_SLICES
  if (SLICES == 4) begin : g_upper_probes
    assign probe_copies[3:2] = {dut.u_iso3.iso_q, dut.u_iso2.iso_q};
    assign probe_clamp_a[287:144] = {dut.u_clamp3.slice_side, dut.u_clamp2.slice_side};
    assign probe_clamp_y[287:144] = {dut.u_clamp3.top_side, dut.u_clamp2.top_side};
    assign probe_pipeline[111:80] = {dut.u_frame_timer.candidate_q[3], dut.u_frame_timer.candidate_q[2]};
  end
`endif

  task automatic hold_ack_stage();
    force dut.u_power.u_ack_sync.stage1 = 1'b1;
  endtask

  task automatic release_ack_stage();
    release dut.u_power.u_ack_sync.stage1;
  endtask
`elsif XSP_NETLIST_PROBES
`define XSP_PROBES
`include "xsp_netlist_probes.svh"
`endif

`ifdef XSP_PROBES
  // Edges at which each slice's busy pin fell, in order, counted from the last clear
  localparam int BUSY_FALLS = 4;
  wire  [SLICES-1:0] slice_busy_pins;
  logic [SLICES-1:0] slice_busy_last = '0;
  longint            busy_fall_edge [SLICES][BUSY_FALLS] = '{default: '{default: -1}};
  int                busy_fall_count [SLICES] = '{default: 0};

  assign slice_busy_pins[1:0] = {dut.u_slice1.sts_busy, dut.u_slice0.sts_busy};
`ifndef XSP_BENCH_TWO_SLICES
  if (SLICES == 4) begin : g_upper_busy
    assign slice_busy_pins[3:2] = {dut.u_slice3.sts_busy, dut.u_slice2.sts_busy};
  end
`endif

  always @(negedge clk_core) begin
    for (int s = 0; s < SLICES; s++)
      if (slice_busy_last[s] === 1'b1 && slice_busy_pins[s] === 1'b0) begin
        if (busy_fall_count[s] < BUSY_FALLS)
          busy_fall_edge[s][busy_fall_count[s]] = core_cycles;
        busy_fall_count[s]++;
      end
    slice_busy_last <= slice_busy_pins;
  end

  // Hold the first synchronizer stage for a missed fall
  always @(ack_cut) begin
    if (cut_missed) begin
      hold_ack_stage();
      repeat (ACK_HOLD_EDGES) @(posedge clk_core);
      #(cut_delay);
      release_ack_stage();
    end
  end

  // Frame timer after a loss. The loss acts where the copies rise, at the third clk_core edge
  // after the fall or the fourth when the first synchronizer stage misses it. From that edge until
  // the case clears loss_watch before its next START, the pending, candidate, pair and largest
  // registers, FRAME_CYCLES and the sweep must all be 0 and known.
  logic   loss_watch = 1'b0;
  longint loss_act_edge = -1;
  logic   loss_reported = 1'b0;

  always @(negedge clk_core) begin
    if (loss_watch && cut_edge >= 0 && core_cycles >= cut_edge) begin
      if (loss_act_edge < 0 && probe_copies === '1) begin
        loss_act_edge = core_cycles;
        if (core_cycles != cut_edge + 3 + longint'(cut_missed))
          fail($sformatf("frame timer: the loss acted at the clk_core edge %0d after the fall, not %0d",
                         core_cycles - cut_edge, 3 + cut_missed));
      end else if (loss_act_edge < 0 && core_cycles > cut_edge + 8 && !loss_reported) begin
        loss_reported = 1'b1;
        fail($sformatf("frame timer: copies %b 8 clk_core edges after the fall", probe_copies));
      end
      if (loss_act_edge >= 0 && !loss_reported
          && {probe_pending, probe_pipeline, probe_frame_cycles, probe_sweep} !== '0) begin
        loss_reported = 1'b1;
        fail($sformatf("frame timer: %0d clk_core edges after the fall, pending %b, candidate, pair and largest %h, frame_cycles %h, sweep %b",
                       core_cycles - cut_edge, probe_pending, probe_pipeline, probe_frame_cycles, probe_sweep));
      end
    end
  end

  // Clamp outputs against the enable that the specification gives, 0.1 ns after every clk_core
  // edge while clamp_checks is set: closed in test_mode with pwr_ack low, open in shift with
  // pwr_ack high, and otherwise following the slice's copy. Test-mode samples are counted by
  // slice and by pwr_ack, scan_en and copy.
  logic                  clamp_checks = 1'b0;
  longint                clamp_counts [SLICES][8];
  logic [CLAMP_BITS-1:0] clamp_passed_one = '0;
  logic [CLAMP_BITS-1:0] clamp_passed_zero = '0;

  function automatic logic clamp_open(input logic copy);
    if (test_mode === 1'b1 && pwr_ack === 1'b0)
      return 1'b0;
    if (test_mode === 1'b1 && scan_en === 1'b1 && pwr_ack === 1'b1)
      return 1'b1;
    return ~copy;
  endfunction

  always @(clk_core) begin
    if (clamp_checks) begin
      #0.1;
      for (int n = 0; n < SLICES; n++) begin
        logic open;
        logic expected;
        int wrong;
        int first;
        open = clamp_open(probe_copies[n]);
        wrong = 0;
        first = -1;
        for (int k = 72 * n; k < 72 * n + 72; k++) begin
          expected = open === 1'b1 ? probe_clamp_a[k] : 1'b0;
          if ($isunknown(open) || probe_clamp_y[k] !== expected) begin
            wrong++;
            if (first < 0)
              first = k;
          end else if (open === 1'b1 && probe_clamp_a[k] === 1'b1) begin
            clamp_passed_one[k] = 1'b1;
          end else if (open === 1'b1 && probe_clamp_a[k] === 1'b0) begin
            clamp_passed_zero[k] = 1'b1;
          end
        end
        if (wrong > 0)
          fail($sformatf("slice %0d: %0d clamp outputs wrong, u_clamp%0d.u_and_%0d gives %b from %b, test_mode %b, scan_en %b, pwr_ack %b, copy %b",
                         n, wrong, n, first - 72 * n, probe_clamp_y[first], probe_clamp_a[first], test_mode,
                         scan_en, pwr_ack, probe_copies[n]));
        if (test_mode === 1'b1 && !$isunknown({pwr_ack, scan_en, probe_copies[n]}))
          clamp_counts[n][{pwr_ack, scan_en, probe_copies[n]}]++;
      end
    end
  end
`endif

  // Procedures. They are methods of a class so that Verilator compiles each once, where it would
  // inline module tasks at every call and the bench took minutes to build.
  class xsp_bench;

    virtual xsp_bench_if bus;

    function new();
      bus = drive;
    endfunction

    // The derivative's snapshot or flags differ from the full size's only where a bank saturates.
    // For those cases it has expectations of its own, named duo_NAME, on the full size's samples.
    function string expectation_name(input string name);
      if (SLICES == 2 && (name == "saturate" || name == "saturate_imag"))
        return {"duo_", name};
      return name;
    endfunction

    task load_case(input string name);
      string prefix;
      string expectation;
      prefix = {"tests/cases/", name};
      expectation = {"tests/cases/", expectation_name(name)};
      for (int i = 0; i < META_WORDS; i++)
        case_meta[i] = '0;
      for (int i = 0; i < CFG_WORDS; i++)
        case_cfg[i] = '0;
      for (int i = 0; i < STIM_WORDS; i++)
        case_stim[i] = '0;
      for (int i = 0; i < EXP_WORDS; i++)
        case_exp[i] = '0;
      $readmemh({expectation, ".meta.hex"}, case_meta);
      $readmemh({prefix, ".cfg.hex"}, case_cfg);
      $readmemh({prefix, ".stim.hex"}, case_stim);
      $readmemh({expectation, ".exp.hex"}, case_exp);
      case_name = name;
      case_sweeps = int'(case_meta[0]);
      case_frames = int'(case_meta[1]);
      case_accum = case_meta[2][0];
      case_cfg_count = 0;
      while (case_cfg_count < CFG_WORDS && case_cfg[case_cfg_count] !== CFG_END)
        case_cfg_count++;
      if (case_sweeps < 1 || case_sweeps > EXP_WORDS / SNAP_WORDS || case_frames < SLICES || case_frames % SLICES != 0
          || case_sweeps * case_frames * 512 > STIM_WORDS || case_cfg_count == CFG_WORDS) begin
        fail($sformatf("case %s: missing or malformed files (%0d sweeps of %0d frames, %0d writes)",
                       name, case_sweeps, case_frames, case_cfg_count));
        finish_run();
      end
      if (expectation_name(name) != name)
        note($sformatf("case %s: expected snapshot and flags from %s", name, expectation_name(name)));
      note($sformatf("case %s: %0d sweeps of %0d frames, SNAP_ACCUM %0d", name, case_sweeps, case_frames, case_accum));
    endtask

    function logic [127:0] add_words(input logic [127:0] a, input logic [127:0] b);
      return {a[127:64] + b[127:64], a[63:0] + b[63:0]};
    endfunction

    function logic [127:0] sub_words(input logic [127:0] a, input logic [127:0] b);
      return {a[127:64] - b[127:64], a[63:0] - b[63:0]};
    endfunction

    // One sweep's own dump, without the snapshot it may have been added to
    function logic [127:0] dump_word(input int sweep, input int index);
      if (sweep == 0 || !case_accum)
        return case_exp[sweep * SNAP_WORDS + index];
      return sub_words(case_exp[sweep * SNAP_WORDS + index], case_exp[(sweep - 1) * SNAP_WORDS + index]);
    endfunction

    task expect_dump(input int sweep);
      logic accumulate;
      logic [7:0] flags;
      logic own_flags_known;
      accumulate = sweep_accum && snap_valid_expect;
      for (int i = 0; i < SNAP_WORDS; i++)
        snap_model[i] = accumulate ? add_words(snap_model[i], dump_word(sweep, i)) : dump_word(sweep, i);

      // Flags of an accumulating case are cumulative, so a later sweep's own flags are known only after a clean one
      flags = case_meta[3 + sweep][7:0];
      own_flags_known = sweep == 0 || !case_accum || case_meta[2 + sweep] == 0;
      if (accumulate) begin
        flags_expect = flags_expect | flags;
        flags_known = flags_known && own_flags_known;
      end else begin
        flags_expect = flags;
        flags_known = own_flags_known;
      end
      flags_free = 1'b0;
      snap_known = 1'b1;
      snap_valid_expect = 1'b1;
      sweep_count_expect++;
    endtask

    task expect_core_reset();
      snap_known = 1'b0;
      snap_valid_expect = 1'b0;
      flags_expect = '0;
      flags_known = 1'b1;
      sticky_expect = '0;
      sticky_free = '0;
      sweep_count_expect = 0;
      proto_count_expect = 0;
      config_expect = '0;
      frames_expect = FRAMES_RESET;
    endtask

    function logic [31:0] register_mask(input logic [15:0] addr);
      if (addr >= ADDR_WINDOW && addr < ADDR_WINDOW + 16'h100)
        return '1;
      case (addr)
        ADDR_CONFIG: return CONFIG_MASK;
        ADDR_FRAMES: return FRAMES_MASK;
        ADDR_A_NOM0, ADDR_A_NOM1: return A_NOM_MASK;
        ADDR_FREQ0, ADDR_FREQ1, ADDR_PHASE0_0, ADDR_PHASE0_1: return '1;
        default: return '0;
      endcase
    endfunction

    // One access at a time: processes that share the port wait for it
    task reg_access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                    output logic [31:0] rdata, input int limit);
      while (host_busy)
        @(negedge clk_reg);
      host_busy = 1'b1;
      reg_transfer(write, addr, data, rdata, limit);
      host_busy = 1'b0;
    endtask

    task reg_transfer(input logic write, input logic [15:0] addr, input logic [31:0] data,
                      output logic [31:0] rdata, input int limit);
      int cycles;
      rdata = 'x;
      host_dropped = 1'b0;

      // Wait for the port to be idle and out of reset
      @(negedge clk_reg);
      cycles = 0;
      while (reg_ack !== 1'b0 || rst_reg_n !== 1'b1) begin
        @(negedge clk_reg);
        cycles++;
        if (cycles > limit + 64) begin
          fail($sformatf("port not idle before access to %h (reg_ack %b)", addr, reg_ack));
          host_dropped = 1'b1;
          return;
        end
      end

      // Raise the request
      bus.reg_we <= write;
      bus.reg_addr <= addr;
      bus.reg_wdata <= write ? data : random32();
      bus.reg_req <= 1'b1;

      // Wait for the acknowledge, or give up in a reg reset
      cycles = 0;
      forever begin
        @(negedge clk_reg);
        cycles++;
        if (rst_reg_n !== 1'b1 && !host_hold) begin
          bus.reg_req <= 1'b0;
          host_dropped = 1'b1;
          return;
        end
        if (reg_ack === 1'b1)
          break;
        if (cycles >= limit) begin
          fail($sformatf("%s of %h not acknowledged in %0d clk_reg cycles", write ? "write" : "read", addr, limit));
          bus.reg_req <= 1'b0;
          host_dropped = 1'b1;
          return;
        end
      end
      rdata = reg_rdata;
      host_latency = cycles;
      host_ack_time = $realtime;
      bus.reg_req <= 1'b0;
      if (write && reg_rdata !== 32'h0)
        fail($sformatf("write of %h acknowledged with reg_rdata %h", addr, reg_rdata));

      // Wait for the acknowledge to fall
      cycles = 0;
      do begin
        @(negedge clk_reg);
        cycles++;
      end while (reg_ack !== 1'b0 && cycles < 4);
    endtask

    // An access whose inputs move to other values after the capture edge, while reg_req is still high.
    // It starts 4 clk_reg cycles after the last reg_ack fell, so the capture edge is the first edge
    // with reg_req high.
    task access_moved(input logic write, input logic [15:0] addr, input logic [31:0] data, input logic later_write,
                      input logic [15:0] later_addr, input logic [31:0] later_data, output logic [31:0] rdata,
                      input string where);
      int cycles;
      while (host_busy)
        @(negedge clk_reg);
      host_busy = 1'b1;
      rdata = 'x;
      repeat (4) @(negedge clk_reg);
      if (reg_ack !== 1'b0 || rst_reg_n !== 1'b1 || rst_core_n !== 1'b1)
        fail($sformatf("%s: port not idle (reg_ack %b)", where, reg_ack));
      bus.reg_we <= write;
      bus.reg_addr <= addr;
      bus.reg_wdata <= data;
      bus.reg_req <= 1'b1;

      // Move all three at the falling edge after the capture edge
      @(negedge clk_reg);
      if (reg_ack !== 1'b0)
        fail($sformatf("%s: reg_ack one edge after reg_req", where));
      bus.reg_we <= later_write;
      bus.reg_addr <= later_addr;
      bus.reg_wdata <= later_data;
      cycles = 1;
      while (reg_ack !== 1'b1 && cycles < ACCESS_CYCLES) begin
        @(negedge clk_reg);
        cycles++;
      end
      if (reg_ack !== 1'b1)
        fail($sformatf("%s: not acknowledged in %0d clk_reg cycles", where, ACCESS_CYCLES));
      rdata = reg_rdata;
      bus.reg_req <= 1'b0;
      @(negedge clk_reg);
      if (reg_ack !== 1'b0)
        fail($sformatf("%s: reg_ack still high a cycle after reg_req fell", where));
      note($sformatf("%s: inputs moved after the capture edge, acknowledged after %0d clk_reg cycles", where, cycles));
      host_busy = 1'b0;
    endtask

    // An access raised at the first falling edge of clk_reg after a reset ends: acknowledged once
    task access_after_reset(input logic write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, input string where);
      int cycles;
      int rises;
      logic last_ack;
      rdata = 'x;
      @(negedge clk_reg);
      if (rst_core_n !== 1'b1 || rst_reg_n !== 1'b1 || reg_ack !== 1'b0 || host_busy)
        fail($sformatf("%s: port not idle after the reset (reg_ack %b)", where, reg_ack));
      host_busy = 1'b1;
      bus.reg_we <= write;
      bus.reg_addr <= addr;
      bus.reg_wdata <= data;
      bus.reg_req <= 1'b1;
      cycles = 0;
      while (reg_ack !== 1'b1 && cycles < ACCESS_CYCLES + 16) begin
        @(negedge clk_reg);
        cycles++;
      end
      if (reg_ack !== 1'b1)
        fail($sformatf("%s: not acknowledged in %0d clk_reg cycles", where, ACCESS_CYCLES + 16));
      rdata = reg_rdata;
      bus.reg_req <= 1'b0;

      // reg_ack falls and stays low: one acknowledge for the access
      rises = 0;
      last_ack = 1'b1;
      repeat (12) begin
        @(negedge clk_reg);
        if (reg_ack === 1'b1 && last_ack !== 1'b1)
          rises++;
        last_ack = reg_ack;
      end
      if (reg_ack !== 1'b0 || rises != 0)
        fail($sformatf("%s: reg_ack %b after the access, %0d more rises", where, reg_ack, rises));
      if (write && rdata !== 32'h0)
        fail($sformatf("%s: write acknowledged with reg_rdata %h", where, rdata));
      note($sformatf("%s: raised in the first clk_reg cycle after the reset, acknowledged after %0d cycles", where,
                     cycles));
      host_busy = 1'b0;
      if (write && addr == ADDR_CONFIG)
        config_expect = data & CONFIG_MASK;
    endtask

    // A CONFIG write let go of inside a core reset. The reset starts delay clk_core cycles after the
    // capture edge, or before the request rises when delay is negative, and the request falls at the
    // hold-th falling edge of clk_reg in it. Returns whether the write was acknowledged before the reset.
    task write_let_go(input logic [31:0] written, input int delay, input int cycles, input int hold,
                      input string where, output logic acked);
      logic late;
      acked = 1'b0;
      late = 1'b0;
      while (host_busy)
        @(negedge clk_reg);
      host_busy = 1'b1;
      @(negedge clk_reg);
      fork
        begin
          if (delay < 0)
            core_reset(cycles, where);
        end
        begin
          if (delay < 0) begin
            while (rst_core_n !== 1'b0)
              @(negedge clk_reg);
            @(negedge clk_reg);
          end
          bus.reg_we <= 1'b1;
          bus.reg_addr <= ADDR_CONFIG;
          bus.reg_wdata <= written;
          bus.reg_req <= 1'b1;
          fork
            begin
              if (delay >= 0) begin
                @(posedge clk_reg);
                repeat (delay) @(posedge clk_core);
                core_reset(cycles, where);
              end
            end
            begin
              // An acknowledge that rose at an edge before the reset ends the access normally
              do
                @(negedge clk_reg);
              while (rst_core_n !== 1'b0 && reg_ack !== 1'b1);
              if (reg_ack === 1'b1 && !core_reset_at_edge) begin
                acked = 1'b1;
              end else begin
                repeat (hold - 1) begin
                  @(negedge clk_reg);
                  if (reg_ack !== 1'b0)
                    fail($sformatf("%s: reg_ack %b while the request was held in the reset", where, reg_ack));
                end
                late = rst_core_n !== 1'b0;
              end
              bus.reg_req <= 1'b0;
            end
          join
        end
      join
      if (late)
        fail($sformatf("%s: the bench let go of the request after the reset", where));

      // Never acknowledged, unless it was before the reset
      repeat (40) begin
        @(negedge clk_reg);
        if (reg_ack !== 1'b0 && !acked)
          fail($sformatf("%s: a write let go in the reset was acknowledged", where));
      end
      if (reg_ack !== 1'b0)
        fail($sformatf("%s: reg_ack %b long after the request fell", where, reg_ack));
      host_busy = 1'b0;
      reg_expect(ADDR_CONFIG, 32'h0, {where, ", CONFIG after the reset"});
    endtask

    task reg_write(input logic [15:0] addr, input logic [31:0] data, input int limit = ACCESS_CYCLES);
      logic [31:0] unused;
      reg_access(1'b1, addr, data, unused, limit);
      if (!host_dropped) begin
        if (addr == ADDR_CONFIG)
          config_expect = data & CONFIG_MASK;
        if (addr == ADDR_FRAMES)
          frames_expect = data & FRAMES_MASK;
      end
    endtask

    task reg_read(input logic [15:0] addr, output logic [31:0] data, input int limit = ACCESS_CYCLES);
      reg_access(1'b0, addr, '0, data, limit);
    endtask

    task reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string where,
                    input int limit = ACCESS_CYCLES);
      logic [31:0] data;
      reg_read(addr, data, limit);
      if (!host_dropped && data !== expected)
        fail($sformatf("%s: read of %h gave %h, expected %h", where, addr, data, expected));
    endtask

    task command(input logic [31:0] bits);
      reg_write(ADDR_CMD, bits);
    endtask

    // Status checks
    task check_status_rules(input logic [31:0] status, input string where);
      logic [31:0] mask;
      logic [31:0] value;
      mask = 32'hFFFF_F800 | {23'b0, ~sticky_free, 5'b0};
      value = {23'b0, sticky_expect & ~sticky_free, 5'b0};
      if (flags_known && !flags_free) begin
        mask = mask | ST_OVERRUN | ST_OVERFLOW;
        value[9] = |flags_expect[7:4];
        value[10] = |flags_expect[3:0];
      end
      if ((status & mask) !== value)
        fail($sformatf("%s: STATUS %h, expected %h under mask %h", where, status, value, mask));
      if (status[0] !== 1'b1 && (status[2] !== 1'b0 || status[3] !== 1'b0))
        fail($sformatf("%s: STATUS %h shows a sweep or dump while off", where, status));
      if (status[2] === 1'b1 && status[3] === 1'b1)
        fail($sformatf("%s: STATUS %h shows SWEEP and DUMP together", where, status));
      if (status[3] === 1'b1 && status[4] !== 1'b0)
        fail($sformatf("%s: STATUS %h shows SNAP_VALID during a dump", where, status));
    endtask

    task read_status(output logic [31:0] status, input string where);
      reg_read(ADDR_STATUS, status);
      if (!host_dropped)
        check_status_rules(status, where);
    endtask

    task expect_status(input logic [31:0] mask, input logic [31:0] value, input string where);
      logic [31:0] status;
      read_status(status, where);
      if (!host_dropped && (status & mask) !== (value & mask))
        fail($sformatf("%s: STATUS %h, expected %h under mask %h", where, status, value & mask, mask));
    endtask

    // Idle with the slices on, or off, and nothing running
    task expect_idle(input logic on, input string where);
      expect_status(ST_STATE | ST_SNAP_VALID, (on ? ST_ON : 32'h0) | (snap_valid_expect ? ST_SNAP_VALID : 32'h0), where);
    endtask

    task set_sticky(input int index);
      sticky_expect[index] = 1'b1;
    endtask

    task clear_sticky();
      command(CMD_CLEAR);
      sticky_expect = '0;
      proto_count_expect = 0;
    endtask

    task expect_counters(input string where);
      reg_expect(ADDR_SWEEP_COUNT, 32'(sweep_count_expect), where);
      reg_expect(ADDR_PROTO_COUNT, 32'(proto_count_expect), where);
      if (flags_known)
        reg_expect(ADDR_SNAP_FLAGS, {24'b0, flags_expect}, where);
    endtask

    // Drop pwr_ack while the slices are powered
    task power_loss();
      @(negedge clk_reg);
      pwr_loss_request = 1'b1;
      @(negedge clk_reg);
      @(negedge clk_reg);
      if (pwr_ack !== 1'b0)
        fail("power loss not applied");
      note("pwr_ack dropped");
    endtask

    task expect_pwr_req_low(input int limit, input string where);
      int cycles;
      cycles = 0;
      while (pwr_req !== 1'b0 && cycles < limit) begin
        @(negedge clk_reg);
        cycles++;
      end
      if (pwr_req !== 1'b0)
        fail($sformatf("%s: pwr_req still %b after %0d clk_reg cycles", where, pwr_req, limit));
    endtask

    // Power sequences
    task power_up_command(input string where);
      command(CMD_POWER_UP);
      expect_status(ST_ON | ST_PWR_BUSY | ST_SWEEP | ST_DUMP, ST_PWR_BUSY, {where, ", after POWER_UP"});
    endtask

    task wait_on(input longint since, input string where);
      logic [31:0] status;
      int limit;
      longint last_off;
      limit = 4 * (pwr_up_cycles + pwr_down_cycles) + 2000;
      last_off = -1;
      forever begin
        read_status(status, where);
        if (status[0] === 1'b1)
          break;
        last_off = core_cycles;
        if (reg_cycles - since > longint'(limit)) begin
          fail($sformatf("%s: slices not on after %0d clk_reg cycles, STATUS %h", where, limit, status));
          return;
        end
      end
      if ((status & (ST_PWR_BUSY | ST_SWEEP | ST_DUMP)) != 0)
        fail($sformatf("%s: STATUS %h when ON rose", where, status));
      if (ack_rise_cycle < since)
        fail($sformatf("%s: ON before pwr_ack rose for this power-up", where));
      else if (core_cycles - ack_rise_core < POWER_UP_MIN_CYCLES)
        fail($sformatf("%s: ON %0d clk_core cycles after pwr_ack rose, under %0d", where,
                       core_cycles - ack_rise_core, POWER_UP_MIN_CYCLES));
      else if (last_off - ack_rise_core > POWER_UP_MAX_CYCLES)
        fail($sformatf("%s: still off %0d clk_core cycles after pwr_ack rose", where, last_off - ack_rise_core));
      if (pwr_req !== 1'b1 || pwr_ack !== 1'b1)
        fail($sformatf("%s: ON with pwr_req %b and pwr_ack %b", where, pwr_req, pwr_ack));
      note($sformatf("%s: slices on, %0d clk_core cycles after pwr_ack rose", where, core_cycles - ack_rise_core));
    endtask

    task power_up(input string where);
      longint since;
      since = reg_cycles;
      power_up_command(where);
      wait_on(since, where);
    endtask

    task power_down(input string where);
      logic [31:0] status;
      longint since;
      since = reg_cycles;
      command(CMD_POWER_DOWN);
      expect_status(ST_ON | ST_PWR_BUSY | ST_SWEEP | ST_DUMP, ST_PWR_BUSY, {where, ", after POWER_DOWN"});
      do begin
        read_status(status, where);
        if (reg_cycles - since > longint'(pwr_down_cycles) + 400) begin
          fail($sformatf("%s: power-down not finished, STATUS %h", where, status));
          return;
        end
      end while (status[1] !== 1'b0);
      if ((status & ST_STATE) != 0)
        fail($sformatf("%s: STATUS %h after power-down", where, status));
      if (ack_fall_cycle < since)
        fail($sformatf("%s: power-down ended before pwr_ack fell", where));
      if (pwr_req !== 1'b0 || pwr_ack !== 1'b0)
        fail($sformatf("%s: slices off with pwr_req %b and pwr_ack %b", where, pwr_req, pwr_ack));
      note($sformatf("%s: slices off", where));
    endtask

    task core_reset(input int cycles, input string where);
      #(0.113);
      bus.rst_core_n = 1'b0;
      core_reset_start = $realtime;
      expect_core_reset();
      note($sformatf("%s: rst_core_n low for %0d cycles", where, cycles));
      repeat (cycles) @(posedge clk_core);
      #(0.113);
      bus.rst_core_n = 1'b1;
      core_reset_end = $realtime;
      core_reset_end_cycle = reg_cycles;
    endtask

    task reg_reset(input int cycles, input string where);
      logic held_pwr_req;
      held_pwr_req = pwr_req;
      #(0.113);
      bus.rst_reg_n = 1'b0;
      note($sformatf("%s: rst_reg_n low for %0d cycles", where, cycles));
      repeat (cycles) begin
        @(posedge clk_reg);
        if (pwr_req !== held_pwr_req)
          fail($sformatf("%s: pwr_req changed in rst_reg_n", where));
      end
      #(0.113);
      bus.rst_reg_n = 1'b1;
    endtask

    task both_resets(input string where);
      #(0.113);
      bus.rst_core_n = 1'b0;
      bus.rst_reg_n = 1'b0;
      expect_core_reset();
      note($sformatf("%s: both resets at their minimum length", where));
      fork
        begin
          repeat (CORE_RESET_CYCLES) @(posedge clk_core);
          #(0.113);
          bus.rst_core_n = 1'b1;
        end
        begin
          repeat (REG_RESET_CYCLES) @(posedge clk_reg);
          #(0.213);
          bus.rst_reg_n = 1'b1;
        end
      join
    endtask

    // Power-on: both resets from time 0, then the reset values
    task bring_up(input int core_cycles_low, input int reg_cycles_low);
      $timeformat(-9, 3, " ns", 14);
      expect_core_reset();
      fork
        begin
          repeat (core_cycles_low) @(posedge clk_core);
          #(0.113);
          bus.rst_core_n = 1'b1;
        end
        begin
          repeat (reg_cycles_low) @(posedge clk_reg);
          #(0.213);
          bus.rst_reg_n = 1'b1;
        end
      join
      repeat (3) @(negedge clk_reg);
      x_checks = 1'b1;
      reg_expect(ADDR_ID, ID_VALUE, "ID after reset");
      expect_status(ST_AFTER_RESET, 32'h0, "STATUS after reset");
    endtask

    // Power-on with the request register and the acknowledge synchronizer up high and clk_reg
    // ahead of clk_core. The request must wait for pwr_ack, then a power-up by register write
    // must work. The start must hold the request high: forced cells, or all ones from the
    // simulator, which also sets the synchronizer. Any other start is noted and runs as it comes.
    task power_on_case(input logic forced);
      logic demand;
      int cycles;
      demand = forced || start_probe === '1;
      if (!forced && start_probe === '0)
        fail("power-on: the start is all zeros, so the request register cannot come up high");
      if (demand)
        note($sformatf("power-on: start probe %h, the request must come up high", start_probe));
      else
        note($sformatf("power-on: start probe %h, the request comes up as drawn", start_probe));
      bring_up(CORE_RESET_CYCLES, REG_RESET_CYCLES);

      // Check the start
      if (first_reg_edge < 0.0 || first_core_edge < 0.0 || first_reg_edge >= first_core_edge)
        fail($sformatf("power-on: first clk_reg edge at %0.3f ns is not ahead of the first clk_core edge at %0.3f ns",
                       first_reg_edge, first_core_edge));
      if (demand && pwr_req_first !== 1'b1)
        fail($sformatf("power-on: pwr_req came up %b, not high", pwr_req_first));
      note($sformatf("power-on: pwr_req came up %b, first edges clk_reg %0.3f ns, clk_core %0.3f ns",
                     pwr_req_first, first_reg_edge, first_core_edge));

      // Wait for the controller to answer the request that came up
      if (pwr_req_first === 1'b1) begin
        cycles = 0;
        while (pwr_ack !== 1'b1 && cycles < pwr_up_cycles + 64) begin
          @(negedge clk_reg);
          cycles++;
        end
        if (pwr_ack !== 1'b1)
          fail($sformatf("power-on: pwr_ack never rose, pwr_req %b", pwr_req));
        else
          note($sformatf("power-on: pwr_ack rose at clk_reg cycle %0d with pwr_req %b", ack_rise_cycle, pwr_req));

        // Complete the handshake
        expect_pwr_req_low(LOSS_REG_CYCLES + 4, "power-on request after pwr_ack");
        cycles = 0;
        while (pwr_ack !== 1'b0 && cycles < pwr_down_cycles + 64) begin
          @(negedge clk_reg);
          cycles++;
        end
        if (pwr_ack !== 1'b0)
          fail("power-on: pwr_ack still high after the request fell");
        expect_status(ST_STATE, 32'h0, "after the power-on handshake");
      end

      power_up("power-up after power-on");
      power_down("power-down after power-on");
    endtask

    // Configuration from the case
    task apply_config();
      logic [15:0] addr;
      logic [31:0] data;
      int first_window;
      int last_window;
      first_window = -1;
      last_window = -1;
      for (int i = 0; i < case_cfg_count; i++) begin
        addr = case_cfg[i][47:32];
        data = case_cfg[i][31:0];
        reg_write(addr, data);
        if (addr >= ADDR_WINDOW && addr < ADDR_WINDOW + 16'h100) begin
          if (first_window < 0)
            first_window = i;
          last_window = i;
        end
      end

      // Read back the control registers and both ends of the window
      for (int i = 0; i < case_cfg_count; i++) begin
        addr = case_cfg[i][47:32];
        data = case_cfg[i][31:0];
        if (addr < ADDR_WINDOW || i == first_window || i == last_window)
          reg_expect(addr, data & register_mask(addr), "configuration read back");
      end
      note($sformatf("case %s configured with %0d writes", case_name, case_cfg_count));
    endtask

    task count_protocol_error();
      injected++;
      if (proto_count_expect < 32'hFFFF)
        proto_count_expect++;
      sticky_expect[STICKY_PROTO_ERR] = 1'b1;
    endtask

    // Idle cycles on the sample bus
    task hold_low(input int cycles);
      repeat (cycles) begin
        @(negedge clk_core);
        bus.smp_valid <= 1'b0;
        bus.smp_data <= {random32(), random32()};
      end
    endtask

    // Beats of the case at the spacing or with up to gap_max more idle cycles. Injected beats come
    // closer than the spacing after a beat, each at a random distance under it, and are counted
    // as protocol errors.
    task send_beats(input int first, input int count, input int gap_max, input int inject_per_1024);
      int extra;
      int distance;
      beats_done = 1'b0;
      if (inject_per_1024 > 0)
        sticky_free[STICKY_PROTO_ERR] = 1'b1;
      for (int i = 0; i < count; i++) begin
        @(negedge clk_core);
        bus.smp_valid <= 1'b1;
        bus.smp_data <= case_stim[first + i];
        beats_sent = i + 1;
        last_beat_cycle = core_cycles;
        if (inject_per_1024 > 0 && random_below(1024) < inject_per_1024) begin
          extra = 1 + random_below(2);
          repeat (extra) begin
            distance = 1;
            if (BEAT_SPACING > 2) begin
              distance = 1 + random_below(BEAT_SPACING - 1);
              hold_low(distance - 1);
            end
            @(negedge clk_core);
            bus.smp_valid <= 1'b1;
            bus.smp_data <= {random32(), random32()};
            count_protocol_error();
            injected_at[distance]++;
          end
        end
        @(negedge clk_core);
        bus.smp_valid <= 1'b0;
        bus.smp_data <= {random32(), random32()};
        repeat (BEAT_SPACING - 2) @(negedge clk_core);
        if (gap_max > 0)
          repeat (random_below(gap_max + 1)) @(negedge clk_core);
      end
      beats_done = 1'b1;
      sticky_free[STICKY_PROTO_ERR] = 1'b0;
    endtask

    // Beats in cycles where no sweep takes them, at the spacing or further apart
    task send_idle_beats(input int count);
      for (int i = 0; i < count; i++) begin
        @(negedge clk_core);
        bus.smp_valid <= 1'b1;
        bus.smp_data <= {random32(), random32()};
        @(negedge clk_core);
        bus.smp_valid <= 1'b0;
        repeat (BEAT_SPACING - 2 + random_below(3)) @(negedge clk_core);
      end
    endtask

    // Sweeps
    task start_sweep(input string where);
      command(CMD_START);
      sweep_accum = config_expect[8];
      expect_status(ST_STATE | ST_SNAP_VALID, ST_ON | ST_SWEEP | (snap_valid_expect ? ST_SNAP_VALID : 32'h0),
                    {where, ", after START"});
    endtask

    // Refused START: only the sticky bit changes
    task refused_start(input string where);
      command(CMD_START);
      set_sticky(STICKY_START_REFUSED);
      read_status_after(where);
    endtask

    task read_status_after(input string where);
      logic [31:0] status;
      read_status(status, where);
    endtask

    // Wait on bench variables by polling, because a wait on a variable that a class method writes
    // is not scheduled in every simulator
    task wait_beats(input int count);
      while (beats_sent < count && !beats_done)
        @(negedge clk_core);
    endtask

    task wait_beats_done();
      while (!beats_done)
        @(negedge clk_core);
    endtask

    task send_sweep(input int sweep, input int gap_max, input int inject_per_1024);
      send_beats(sweep * case_frames * 512, case_frames * 512, gap_max, inject_per_1024);
    endtask

    // Poll while the beats run: the sweep must hold and the frame count must only grow
    task poll_during_beats(input string where);
      logic [31:0] status;
      logic [31:0] frames;
      logic [31:0] last_frames;
      last_frames = 0;
      while (!beats_done) begin
        read_status(status, where);
        if ((status & (ST_STATE | ST_SNAP_VALID)) !== (ST_ON | ST_SWEEP | (snap_valid_expect ? ST_SNAP_VALID : 32'h0)))
          fail($sformatf("%s: STATUS %h while the beats run", where, status));
        reg_read(ADDR_FRAME_COUNT, frames);
        if (frames < last_frames || frames > frames_expect)
          fail($sformatf("%s: FRAME_COUNT %0d after %0d, of %0d", where, frames, last_frames, frames_expect));
        last_frames = frames;
      end
    endtask

    task wait_sweep_done(input string where, input longint dump_first = -1);
      logic [31:0] status;
      logic dump_seen;
      logic sweep_over;
      int gap_polls;
      dump_seen = dump_first >= 0;
      sweep_over = dump_seen;
      gap_polls = 0;
      flags_free = 1'b1;
      if (dump_seen)
        dump_seen_cycle = dump_first;
      forever begin
        read_status(status, where);
        if ((status & (ST_ON | ST_PWR_BUSY)) !== ST_ON)
          fail($sformatf("%s: STATUS %h while the sweep ends", where, status));
        if (status[2] === 1'b1 && sweep_over)
          fail($sformatf("%s: SWEEP set again", where));
        if (status[2] === 1'b1 && status[4] !== snap_valid_expect)
          fail($sformatf("%s: SNAP_VALID %b before the dump", where, status[4]));
        if (status[2] !== 1'b1)
          sweep_over = 1'b1;
        if (status[3] === 1'b1 && !dump_seen) begin
          dump_seen = 1'b1;
          dump_seen_cycle = core_cycles;
        end
        if (status[3] !== 1'b1 && dump_seen && status[4] !== 1'b1) begin
          gap_polls++;
          if (gap_polls > 2)
            fail($sformatf("%s: STATUS %h after the dump", where, status));
        end
        if (status[4] === 1'b1 && dump_seen)
          break;
        if (core_cycles - last_beat_cycle > FRAME_MAX_CYCLES + DUMP_MAX_CYCLES + 4 * POLL_SLACK_CYCLES) begin
          fail($sformatf("%s: sweep not done %0d clk_core cycles after the last beat, STATUS %h", where,
                         core_cycles - last_beat_cycle, status));
          return;
        end
      end
      done_cycle = core_cycles;
      if (done_cycle - dump_seen_cycle < DUMP_MIN_CYCLES - POLL_SLACK_CYCLES
          || done_cycle - dump_seen_cycle > DUMP_MAX_CYCLES + POLL_SLACK_CYCLES)
        fail($sformatf("%s: dump seen for %0d clk_core cycles", where, done_cycle - dump_seen_cycle));
      if (dump_seen_cycle - last_beat_cycle < FRAME_MIN_CYCLES)
        fail($sformatf("%s: dump began %0d clk_core cycles after the last beat", where, dump_seen_cycle - last_beat_cycle));
      note($sformatf("%s: dump seen %0d clk_core cycles after the last beat, done after %0d more", where,
                     dump_seen_cycle - last_beat_cycle, done_cycle - dump_seen_cycle));
    endtask

    // Snapshot reads
    task read_snapshot_word(input int product, input int bin, output logic [127:0] word, input int limit);
      logic [31:0] part;
      logic [15:0] base;
      base = ADDR_SNAPSHOT + 16'(product * 16'h400) + 16'(bin * 4);
      word = 'x;
      for (int w = 0; w < 4; w++) begin
        reg_read(base + 16'(w), part, limit);
        if (host_dropped)
          return;
        word[32 * w +: 32] = part;
      end
    endtask

    task check_bin(input int product, input int bin, inout int mismatches, input string where);
      logic [127:0] word;
      logic [127:0] expected;
      read_snapshot_word(product, bin, word, SNAPSHOT_CYCLES);
      expected = snap_model[product * 256 + bin];
      if (word !== expected) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("%s: product %0d bin %0d real %h imag %h, expected real %h imag %h", where, product, bin,
                         word[63:0], word[127:64], expected[63:0], expected[127:64]));
      end
    endtask

    // Check count bins spread over the products, or all of them
    task check_snapshot(input int count, input string where);
      int mismatches;
      int product;
      int bin;
      mismatches = 0;
      if (!snap_known) begin
        fail($sformatf("%s: snapshot check with no expected snapshot", where));
        return;
      end
      for (int i = 0; i < count; i++) begin
        if (count >= SNAP_WORDS) begin
          product = i / 256;
          bin = i % 256;
        end else begin
          product = i % 4;
          bin = (i * 53 + (i / 4) * 7 + product * 255) % 256;
        end
        check_bin(product, bin, mismatches, where);
      end
      if (mismatches > 8)
        fail($sformatf("%s: %0d more mismatching bins", where, mismatches - 8));
      note($sformatf("%s: %0d snapshot bins read, %0d mismatches", where, count, mismatches));
    endtask

    // Results after a dump
    task check_results(input int bin_count, input string where);
      expect_idle(1'b1, where);
      expect_counters(where);
      reg_expect(ADDR_FRAME_COUNT, frames_expect, where);
      check_snapshot(bin_count, where);
    endtask

    // A whole sweep of the case: start, beats with polling, dump, results
    task run_sweep(input int sweep, input int gap_max, input int inject_per_1024, input int bin_count,
                   input string where);
      start_sweep(where);
      reg_expect(ADDR_FRAME_COUNT, 32'h0, {where, ", FRAME_COUNT after START"});
      reg_expect(ADDR_FRAME_CYCLES, 32'h0, {where, ", FRAME_CYCLES after START"});
      beats_done = 1'b0;
      fork
        send_sweep(sweep, gap_max, inject_per_1024);
        poll_during_beats(where);
      join
      wait_sweep_done(where);
      expect_dump(sweep);
      check_results(bin_count, where);
    endtask

    // Poll until the dump runs, and return the cycle in which it was first seen
    task wait_dump(output longint seen, input string where);
      logic [31:0] status;
      seen = -1;
      do begin
        read_status(status, where);
        if (core_cycles - last_beat_cycle > FRAME_MAX_CYCLES + 4 * POLL_SLACK_CYCLES) begin
          fail($sformatf("%s: no dump %0d clk_core cycles after the last beat", where, core_cycles - last_beat_cycle));
          return;
        end
      end while (status[3] !== 1'b1);
      seen = core_cycles;
    endtask

    // Every register at its reset value, CONFIG aside when an access may have written it
    task check_reset_values(input logic with_config, input string where);
      reg_expect(ADDR_ID, ID_VALUE, where);
      reg_expect(ADDR_CMD, 32'h0, where);
      if (with_config)
        reg_expect(ADDR_CONFIG, 32'h0, where);
      reg_expect(ADDR_FRAMES, FRAMES_RESET, where);
      reg_expect(ADDR_SWEEP_COUNT, 32'h0, where);
      reg_expect(ADDR_PROTO_COUNT, 32'h0, where);
      reg_expect(ADDR_FRAME_COUNT, 32'h0, where);
      reg_expect(ADDR_SNAP_FLAGS, 32'h0, where);
      reg_expect(ADDR_FRAME_CYCLES, 32'h0, where);
      reg_expect(ADDR_A_NOM0, 32'h0, where);
      reg_expect(ADDR_A_NOM1, 32'h0, where);
      reg_expect(ADDR_FREQ0, 32'h0, where);
      reg_expect(ADDR_FREQ1, 32'h0, where);
      reg_expect(ADDR_PHASE0_0, 32'h0, where);
      reg_expect(ADDR_PHASE0_1, 32'h0, where);
    endtask

    // Outcome of a CONFIG write that a core reset met. Acknowledged before the reset, it was undone
    // by it. Held through the reset, it must be executed after it. The case is returned in outcome.
    // An acknowledge at the first clk_reg edge of the reset still comes before the host half is in
    // reset, so it counts as before the reset.
    task check_write_through_core_reset(input logic [31:0] written, input string where, output int outcome);
      logic [31:0] data;
      logic [31:0] value;
      realtime acked;
      value = written & CONFIG_MASK;
      acked = host_ack_time - 2.0;
      reg_read(ADDR_CONFIG, data);
      if (acked < core_reset_start
          || (core_reset_first_edge > core_reset_start && acked < core_reset_first_edge + 1.0)) begin
        outcome = 0;
        if (data !== 32'h0)
          fail($sformatf("%s: CONFIG %h after a reset that followed the write", where, data));
        config_expect = '0;
      end else begin
        outcome = 1;
        if (data !== value)
          fail($sformatf("%s: CONFIG %h, the write held through the reset was not executed after it", where, data));
        config_expect = value;
      end
    endtask

`ifdef XSP_PROBES

    // Losses of pwr_ack against the frame timer
    logic [31:0] held_cycles = '0;

    // Send frame f of the sweep's beats at full rate, and return the cycle of its last beat
    task send_frame(input int frame, output longint last);
      send_beats(frame * 512, 512, 0, 0);
      last = last_beat_cycle;
    endtask

    // Drop pwr_ack at the next rising edge of clk_core, and watch the frame timer from the loss
    task cut_power(input logic miss);
      cut_edge = -1;
      loss_act_edge = -1;
      loss_reported = 1'b0;
      loss_watch = 1'b1;
      cut_miss = miss;
      cut_armed = 1'b1;
      @(posedge clk_core);
      #(cut_delay + 0.05);
      if (pwr_ack !== 1'b0 || cut_edge < 0)
        fail("frame timer: pwr_ack not dropped");
    endtask

    // FRAME_CYCLES once frames 0 to 3 are recorded, which the loss must clear
    task read_held_cycles(output logic [31:0] held, input string where);
      repeat (16) @(negedge clk_core);
      reg_read(ADDR_FRAME_CYCLES, held);
      if ($isunknown(held) || held == 0 || longint'(held) > FRAME_MAX_CYCLES)
        fail($sformatf("%s: FRAME_CYCLES %h before the loss, so nothing to clear", where, held));
      else
        note($sformatf("%s: FRAME_CYCLES %0d before the loss", where, held));
      held_cycles = held;
    endtask

    // After a loss: the slices off and no sweep, FRAME_CYCLES 0 with the slices off and after the
    // next power-up, and the frame timer cleared from the loss's edge on
    task after_frame_loss(input string where);
      set_sticky(STICKY_PWR_LOST);
      snap_valid_expect = 1'b0;
      expect_pwr_req_low(LOSS_REG_CYCLES, where);
      expect_idle(1'b0, {where, ", after the loss"});
      reg_expect(ADDR_FRAME_CYCLES, 32'h0, {where, ", FRAME_CYCLES with the slices off"});
      clear_sticky();
      power_up({where, ", power-up after the loss"});
      reg_expect(ADDR_FRAME_CYCLES, 32'h0, {where, ", FRAME_CYCLES after the next power-up"});
      if (loss_act_edge < 0 && !loss_reported)
        fail($sformatf("%s: the loss never acted", where));
      loss_watch = 1'b0;
    endtask

    // Forget the busy falls seen so far
    task clear_busy_falls();
      for (int s = 0; s < SLICES; s++) begin
        busy_fall_count[s] = 0;
        for (int k = 0; k < BUSY_FALLS; k++)
          busy_fall_edge[s][k] = -1;
      end
    endtask

    // Edge at which busy fell at the end of frame f of the sweep, or -1
    function longint frame_busy_fall(input int frame);
      return busy_fall_edge[frame % SLICES][frame / SLICES];
    endfunction

    // Loss in the sixth frame: slice 0 is busy with frame 4 and FRAME_CYCLES holds frames 0 to 3
    task loss_in_sixth_frame(input logic miss, input string where);
      logic [31:0] held;
      longint last;
      start_sweep(where);
      reg_expect(ADDR_FRAME_CYCLES, 32'h0, {where, ", FRAME_CYCLES after START"});
      clear_busy_falls();
      for (int f = 0; f < 4; f++)
        send_frame(f, last);

      // Wait for frame 3's slice, then send frame 4 and half of frame 5
      while (frame_busy_fall(3) < 0 && core_cycles - last < FRAME_MAX_CYCLES)
        @(negedge clk_core);
      read_held_cycles(held, where);
      fork
        send_beats(4 * 512, 512 + 256, 0, 0);
        begin
          wait_beats(512 + 128);
          cut_power(miss);
        end
      join
      after_frame_loss(where);
    endtask

    // Loss placed offset clk_core edges after the edge at which busy falls at the end of frame 3,
    // from the delay between a frame's last beat and that fall in frames 0 to 2. Each offset puts
    // the count on its way to FRAME_CYCLES in another register at the loss's edge.
    task loss_at_busy_fall(input int offset, input logic miss, input string where);
      logic [31:0] held;
      longint last [4];
      longint delay [3];
      longint target;
      start_sweep(where);
      reg_expect(ADDR_FRAME_CYCLES, 32'h0, {where, ", FRAME_CYCLES after START"});
      clear_busy_falls();
      for (int f = 0; f < 4; f++)
        send_frame(f, last[f]);
      while (frame_busy_fall(2) < 0 && core_cycles - last[2] < FRAME_MAX_CYCLES)
        @(negedge clk_core);
      for (int f = 0; f < 3; f++)
        delay[f] = frame_busy_fall(f) < 0 ? -1 : frame_busy_fall(f) - last[f];
      if (delay[0] < 0 || delay[1] != delay[0] || delay[2] != delay[0]) begin
        fail($sformatf("%s: busy fell %0d, %0d and %0d cycles after the last beats of frames 0 to 2, so the loss cannot be placed",
                       where, delay[0], delay[1], delay[2]));
        finish_run();
      end
      read_held_cycles(held, where);

      // Drop pwr_ack in the cycle after the target edge
      target = last[3] + delay[0] + longint'(offset);
      if (core_cycles >= target - 1) begin
        fail($sformatf("%s: the target edge has passed", where));
        finish_run();
      end
      while (core_cycles < target - 1)
        @(negedge clk_core);
      cut_power(miss);
      note($sformatf("%s: busy placed at clk_core edge %0d, %0d cycles after the last beat", where,
                     last[3] + delay[0], delay[0]));
      after_frame_loss(where);

      // The busy fall must be where it was placed, unless the unknown slice outputs hid it
      if (frame_busy_fall(3) >= 0 && frame_busy_fall(3) != last[3] + delay[0])
        fail($sformatf("%s: busy fell at clk_core edge %0d, not at %0d as placed", where, frame_busy_fall(3),
                       last[3] + delay[0]));
      else if (frame_busy_fall(3) < 0 && !loss_hides_slices)
        fail($sformatf("%s: busy of slice %0d never fell", where, 3 % SLICES));
      else if (frame_busy_fall(3) < 0)
        note($sformatf("%s: the busy fall of slice %0d is hidden by the unknown slice outputs", where, 3 % SLICES));
    endtask

    // Every loss case, with the first synchronizer stage taking the fall or missing it
    task frame_losses(input int first_offset, input int last_offset, input logic miss);
      string how;
      string when;
      how = "";
      if (miss)
        how = ", first stage missing the fall";
      loss_in_sixth_frame(miss, {"frame timer: loss in the sixth frame", how});
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        if (offset < -1)
          when = $sformatf("%0d cycles before", -offset);
        else if (offset == -1)
          when = "a cycle before";
        else if (offset == 0)
          when = "in the cycle in which";
        else if (offset == 1)
          when = "a cycle after";
        else
          when = $sformatf("%0d cycles after", offset);
        loss_at_busy_fall(offset, miss, $sformatf("frame timer: loss %s busy falls%s", when, how));
      end
    endtask

    // A whole sweep after the losses, whose FRAME_CYCLES must be the count that the losses cleared,
    // since every frame takes the same time
    task sweep_after_losses(input string where);
      logic [31:0] cycles;
      run_sweep(1, 1, 0, 16, where);
      reg_read(ADDR_FRAME_CYCLES, cycles);
      if (cycles !== held_cycles)
        fail($sformatf("%s: FRAME_CYCLES %h, %h before the losses", where, cycles, held_cycles));
    endtask
`endif

  endclass

  // Cases of the top-level benches, which set XSP_BENCH_CASES. Other benches that include this
  // file bring their own.
`ifdef XSP_BENCH_CASES

  // Isolation copies and clamp enables
  // These probes name the copies and the enables inside the top, which a
  // netlist does not have, so they are built only for runs on the RTL
  // (tb/run_bench.sh defines XSP_RTL_PROBES). With them the host run also
  // steps test_mode, scan_en and pwr_ack, which on a netlist would shift the
  // scan chains.
`ifdef XSP_RTL_PROBES

  // Relay scan_en from the class at the falling edge, because Verilator schedules no logic on a
  // module variable that a class method writes
  logic scan_en_request = 1'b0;

  always @(negedge clk_core)
    scan_en <= scan_en_request;

  // Compare at the rising edge of clk_core, where the flops still hold the last cycle's values and
  // no pin moves, so the combinational enable is seen settled. The copies have no reset, so the
  // checks start after the first edge that sees rst_core_n low, where the sequencer's reset acts.
  // Each enable is held against clamp_open() of its own copy, and each copy against the
  // sequencer's register unless a case forces the copies.
  logic       iso_checks = 1'b0;
  logic       copies_free = 1'b0;
  wire  [3:0] iso_setting = {dut.u_power.iso_q, test_mode, scan_en, pwr_ack};
  longint     iso_edges [16] = '{default: 0};

  // The test term is checked by itself as well. Without its pwr_ack the clamps would take the same
  // values, since the gate closes them with pwr_ack low, but a rising test_mode would then reach
  // each enable in both polarities and could pulse the clamps open.
  always @(posedge clk_core) begin
    if (iso_checks) begin
      if (dut.test_open !== (test_mode & scan_en & pwr_ack))
        fail($sformatf("test term: test_open %b from test_mode %b, scan_en %b, pwr_ack %b", dut.test_open, test_mode,
                       scan_en, pwr_ack));
      for (int n = 0; n < SLICES; n++) begin
        if (!copies_free && probe_copies[n] !== dut.u_power.iso_q)
          fail($sformatf("slice %0d: u_iso%0d.iso_q %b, u_power.iso_q %b", n, n, probe_copies[n], dut.u_power.iso_q));
        if (dut.clamp_enable[n] !== clamp_open(probe_copies[n]))
          fail($sformatf("slice %0d: clamp_enable %b, expected %b from iso_q %b, test_mode %b, scan_en %b, pwr_ack %b",
                         n, dut.clamp_enable[n], clamp_open(probe_copies[n]), probe_copies[n], test_mode, scan_en,
                         pwr_ack));
      end
      iso_edges[iso_setting] <= iso_edges[iso_setting] + 1;
    end
    if (rst_core_n === 1'b0)
      iso_checks <= 1'b1;
  end

  // Slice outputs and copies forced by the clamp case. The slice outputs take a pattern that
  // inverts every cycle, so an open clamp shows both values and a closed one neither. The RTL has
  // no scan chains, so the copies are forced to copy_value where a shift would leave them.
  logic        slices_forced = 1'b0;
  logic        slices_held = 1'b0;
  logic [71:0] slice_pattern = {36{2'b01}};
  logic        copies_forced = 1'b0;
  logic        copies_held = 1'b0;
  logic        copy_value = 1'b0;

`define XSP_FORCE_SLICE(slice) \
      force dut.slice.rb_valid = slice_pattern[0]; \
      force dut.slice.rb_data = slice_pattern[64:1]; \
      force dut.slice.sts_busy = slice_pattern[65]; \
      force dut.slice.sts_overrun = slice_pattern[66]; \
      force dut.slice.sts_overflow = slice_pattern[67]; \
      force dut.slice.scan_out = slice_pattern[71:68];

`define XSP_RELEASE_SLICE(slice) \
      release dut.slice.rb_valid; \
      release dut.slice.rb_data; \
      release dut.slice.sts_busy; \
      release dut.slice.sts_overrun; \
      release dut.slice.sts_overflow; \
      release dut.slice.scan_out;

  always @(negedge clk_core) begin
    slice_pattern <= ~slice_pattern;
    if (slices_forced && !slices_held) begin
      `XSP_FORCE_SLICE(u_slice0)
      `XSP_FORCE_SLICE(u_slice1)
      slices_held <= 1'b1;
    end else if (!slices_forced && slices_held) begin
      `XSP_RELEASE_SLICE(u_slice0)
      `XSP_RELEASE_SLICE(u_slice1)
      slices_held <= 1'b0;
    end
    if (copies_forced && !copies_held) begin
      force dut.u_iso0.iso_q = copy_value;
      force dut.u_iso1.iso_q = copy_value;
      copies_held <= 1'b1;
    end else if (!copies_forced && copies_held) begin
      release dut.u_iso0.iso_q;
      release dut.u_iso1.iso_q;
      copies_held <= 1'b0;
    end
  end

  // Slices 2 and 3 of the full size, at the same edges as the others
`ifndef XSP_BENCH_TWO_SLICES
  if (SLICES == 4) begin : g_force_upper
    always @(negedge clk_core) begin
      if (slices_forced && !slices_held) begin
        `XSP_FORCE_SLICE(u_slice2)
        `XSP_FORCE_SLICE(u_slice3)
      end else if (!slices_forced && slices_held) begin
        `XSP_RELEASE_SLICE(u_slice2)
        `XSP_RELEASE_SLICE(u_slice3)
      end
      if (copies_forced && !copies_held) begin
        force dut.u_iso2.iso_q = copy_value;
        force dut.u_iso3.iso_q = copy_value;
      end else if (!copies_forced && copies_held) begin
        release dut.u_iso2.iso_q;
        release dut.u_iso3.iso_q;
      end
    end
  end
`endif

`endif

  class xsp_tests extends xsp_bench;

    // Full-rate averaging with every slice busy, and the whole snapshot
    task test_workload();
      logic [31:0] cycles;
      start_watchdog(400);
      bring_up(20, 6);
      load_case("workload");
      apply_config();
      power_up("workload");

      start_sweep("workload");
      reg_expect(ADDR_FRAME_CYCLES, 32'h0, "FRAME_CYCLES after START");
      $display("FIGURE busy_from_ns %0d", longint'($realtime));
      beats_done = 1'b0;
      fork
        send_sweep(0, 0, 0);
        poll_during_beats("workload");
      join
      wait_sweep_done("workload");
      $display("FIGURE busy_to_ns %0d", longint'($realtime));
      expect_dump(0);

      reg_read(ADDR_FRAME_CYCLES, cycles);
      $display("FIGURE frame_cycles %0d", cycles);
      if (longint'(cycles) < FRAME_MIN_CYCLES || longint'(cycles) > FRAME_MAX_CYCLES)
        fail($sformatf("FRAME_CYCLES %0d outside %0d to %0d", cycles, FRAME_MIN_CYCLES, FRAME_MAX_CYCLES));
      if (done_cycle - last_beat_cycle < longint'(cycles))
        fail($sformatf("FRAME_CYCLES %0d longer than the last beat to the end of the dump", cycles));

      check_results(SNAP_WORDS, "workload");
    endtask

    // Sweep, power-down, reads with the slices off, power-up, sweep, then sweeps in test mode
    task test_power_cycle();
      logic [31:0] cycles;
      start_watchdog(400);
      bring_up(20, 6);
      load_case("power_cycle");
      apply_config();
      power_up("first power-up");
      run_sweep(0, 3, 0, 16, "sweep 0");
      reg_read(ADDR_FRAME_CYCLES, cycles);

      power_down("power-down");
      expect_idle(1'b0, "slices off");
      expect_counters("slices off");
      check_snapshot(64, "slices off");
      reg_expect(ADDR_FRAME_CYCLES, cycles, "frame timer: FRAME_CYCLES with the slices off after POWER_DOWN");
      reg_expect(ADDR_CONFIG, config_expect, "CONFIG with the slices off");
      reg_expect(case_cfg[0][47:32], case_cfg[0][31:0], "first configuration word with the slices off");

      // Commands with the slices off
      refused_start("START with the slices off");
      command(CMD_POWER_DOWN);
      expect_idle(1'b0, "POWER_DOWN with the slices off");
      clear_sticky();
      expect_idle(1'b0, "CLEAR with the slices off");

      power_up("second power-up");
      reg_expect(ADDR_FRAME_CYCLES, cycles, "frame timer: FRAME_CYCLES after the power-up that followed POWER_DOWN");
      command(CMD_POWER_UP);
      expect_idle(1'b1, "POWER_UP with the slices on");
      run_sweep(1, 3, 0, 64, "sweep 1");

      // Sweeps in test mode with the slices on
      load_case("accum");
      apply_config();
      test_mode_sweeps();
    endtask

    // Request register and acknowledge synchronizer up high at power-on, with clk_reg first,
    // then the core resets of reset_core
    task test_power_on();
      start_watchdog(600);
      power_on_case(1'b0);
      test_reset_core();
    endtask

    // rst_core_n alone in a sweep, in power-up after it, and in a dump
    task test_reset_core();
      int outcome;
      logic acked;
      logic [31:0] data;
      logic [31:0] written;
      logic [127:0] word;
      longint seen;
      longint since;
      start_watchdog(500);
      bring_up(20, 6);
      load_case("accum");
      apply_config();
      power_up("power-up");

      // Reset in a sweep, with a write waiting and beats every cycle through it
      start_sweep("sweep to reset");
      beats_done = 1'b0;
      fork
        send_beats(0, 1024, 2, 0);
        poll_during_beats("sweep to reset");
      join
      written = config_expect ^ 32'h0000_0105;
      host_hold = 1'b1;
      fork
        reg_write(ADDR_CONFIG, written, ACCESS_CYCLES + 64);
        begin
          wait (reg_req === 1'b1);
          @(negedge clk_core);
          bus.smp_valid <= 1'b1;
          repeat (5) @(posedge clk_core);
          core_reset(12, "reset in a sweep");

          // Keep beats coming through the two cycles that are still in reset
          repeat (2) @(negedge clk_core);
          bus.smp_valid <= 1'b0;
        end
      join
      host_hold = 1'b0;

      // Power-up at once, while pwr_ack is still high from before the reset
      since = reg_cycles;
      power_up_command("power-up after the reset");
      check_write_through_core_reset(written, "write through the reset", outcome);
      expect_status(ST_SNAP_VALID, 32'h0, "after the reset");
      check_reset_values(1'b0, "after the reset");
      send_idle_beats(64);
      reg_expect(ADDR_PROTO_COUNT, 32'h0, "beats in and after the reset");
      apply_config();
      wait_on(since, "power-up after the reset");
      if (ack_fall_cycle < core_reset_end_cycle)
        fail("power-up ended without pwr_ack falling after the reset");
      run_sweep(0, 3, 0, 16, "sweep after the reset");

      // Reset in a dump, with a snapshot read waiting
      start_sweep("sweep with a reset in its dump");
      beats_done = 1'b0;
      fork
        send_sweep(1, 2, 0);
        poll_during_beats("sweep with a reset in its dump");
      join
      wait_dump(seen, "reset in a dump");
      fork
        read_snapshot_word(3, 255, word, SNAPSHOT_CYCLES);
        begin
          wait (reg_req === 1'b1);
          repeat (60) @(posedge clk_core);
          core_reset(CORE_RESET_CYCLES + 3, "reset in a dump");
        end
      join
      expect_status(ST_AFTER_RESET, 32'h0, "after the reset in a dump");
      check_reset_values(1'b1, "after the reset in a dump");

      // Power up again and a clean sweep
      apply_config();
      power_up("power-up after the dump reset");
      run_sweep(0, 2, 0, 32, "sweep after the dump reset");

      // A read that the host lets go of in a core reset is never acknowledged
      @(negedge clk_reg);
      bus.reg_we <= 1'b0;
      bus.reg_addr <= ADDR_ID;
      bus.reg_req <= 1'b1;
      repeat (3) @(negedge clk_reg);
      fork
        core_reset(CORE_RESET_CYCLES, "reset with a read let go");
        begin
          wait (rst_core_n === 1'b0);
          @(negedge clk_reg);
          bus.reg_req <= 1'b0;
        end
      join
      repeat (40) begin
        @(negedge clk_reg);
        if (reg_ack !== 1'b0)
          fail("a read let go in a core reset was acknowledged");
      end
      expect_status(ST_AFTER_RESET, 32'h0, "after a read let go in a core reset");
      reg_expect(ADDR_ID, ID_VALUE, "after a read let go in a core reset");

      // Writes let go of in a core reset: never executed, never acknowledged
      write_let_go(32'h0000_0113, 0, CORE_RESET_CYCLES, 1, "write let go at once in a reset at its capture edge",
                   acked);
      if (acked)
        fail("write with a reset at its capture edge acknowledged before the reset");
      write_let_go(32'h0000_011F, 2, 6 * CORE_RESET_CYCLES, 5, "write let go in the middle of a long reset", acked);
      if (acked)
        fail("write with a reset two cycles after its capture edge acknowledged before the reset");
      write_let_go(32'h0000_0101, -1, 6 * CORE_RESET_CYCLES, 3, "write raised and let go in a reset", acked);
      check_reset_values(1'b1, "after writes let go in core resets");

      // reg_ack high through a core reset stays high until reg_req falls
      @(negedge clk_reg);
      bus.reg_we <= 1'b0;
      bus.reg_addr <= ADDR_ID;
      bus.reg_req <= 1'b1;
      while (reg_ack !== 1'b1)
        @(negedge clk_reg);
      core_reset(4 * CORE_RESET_CYCLES, "reset with reg_ack high");
      repeat (8) begin
        @(negedge clk_reg);
        if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE)
          fail($sformatf("reg_ack %b, reg_rdata %h after a core reset with reg_ack high", reg_ack, reg_rdata));
      end
      bus.reg_req <= 1'b0;
      @(negedge clk_reg);
      if (reg_ack !== 1'b0)
        fail("reg_ack still high a cycle after reg_req fell, after a core reset");

      // Accesses raised in the first clk_reg cycle after a core reset
      core_reset(CORE_RESET_CYCLES, "reset before a write");
      access_after_reset(1'b1, ADDR_CONFIG, 32'h0000_0116, data, "write after a core reset");
      reg_expect(ADDR_CONFIG, 32'h0000_0116, "write raised in the first cycle after a core reset");
      core_reset(CORE_RESET_CYCLES, "reset before a read");
      access_after_reset(1'b0, ADDR_CONFIG, 32'hFFFF_FFFF, data, "read after a core reset");
      if (data !== 32'h0)
        fail($sformatf("read raised in the first cycle after a core reset: CONFIG %h", data));
      core_reset(CORE_RESET_CYCLES, "reset before a read of ID");
      access_after_reset(1'b0, ADDR_ID, 32'h0, data, "read of ID after a core reset");
      if (data !== ID_VALUE)
        fail($sformatf("read raised in the first cycle after a core reset: ID %h", data));
      expect_status(ST_AFTER_RESET, 32'h0, "after accesses raised right after core resets");
    endtask

    // rst_reg_n alone in a sweep, in a dump with a waiting read, and held through
    task test_reset_reg();
      logic [31:0] previous;
      logic [31:0] written;
      logic [31:0] data;
      logic [127:0] word;
      longint seen;
      start_watchdog(400);
      bring_up(20, 6);
      load_case("accum");
      apply_config();
      power_up("power-up");

      // Reset in a sweep, dropping a write
      start_sweep("sweep with a reg reset");
      previous = config_expect;
      written = config_expect ^ 32'h0000_0113;
      beats_done = 1'b0;
      fork
        send_sweep(0, 2, 0);
        begin
          wait_beats(700);
          fork
            reg_write(ADDR_CONFIG, written);
            begin
              wait (reg_req === 1'b1);
              repeat (2) @(negedge clk_reg);
              reg_reset(6, "reg reset in a sweep");
            end
          join
          if (!host_dropped)
            fail("write not dropped by rst_reg_n");
          reg_expect(ADDR_ID, ID_VALUE, "first access after rst_reg_n");
          reg_read(ADDR_CONFIG, data);
          if (data !== previous && data !== (written & CONFIG_MASK))
            fail($sformatf("CONFIG %h after a dropped write, neither %h nor %h", data, previous, written & CONFIG_MASK));
          reg_write(ADDR_CONFIG, previous);
          reg_expect(ADDR_CONFIG, previous, "CONFIG restored");
          poll_during_beats("sweep with a reg reset");
        end
      join
      wait_sweep_done("sweep with a reg reset");
      expect_dump(0);
      check_results(32, "sweep with a reg reset");

      // Reset while a snapshot read waits for the dump, then a write and its read back
      start_sweep("dump with a reg reset");
      beats_done = 1'b0;
      fork
        send_sweep(1, 2, 0);
        poll_during_beats("dump with a reg reset");
      join
      wait_dump(seen, "dump with a reg reset");
      fork
        read_snapshot_word(3, 255, word, SNAPSHOT_CYCLES);
        begin
          wait (reg_req === 1'b1);
          repeat (10) @(negedge clk_reg);
          reg_reset(REG_RESET_CYCLES, "reg reset with a waiting read");
        end
      join
      if (!host_dropped)
        fail("snapshot read not dropped by rst_reg_n");
      written = previous ^ 32'h0000_0015;
      reg_write(ADDR_CONFIG, written);
      reg_expect(ADDR_CONFIG, written & CONFIG_MASK, "write after the reg reset");
      expect_status(ST_STATE, ST_ON | ST_DUMP, "dump after the reg reset");
      reg_write(ADDR_CONFIG, previous);
      wait_sweep_done("dump with a reg reset", seen);
      expect_dump(1);
      check_results(32, "dump with a reg reset");

      // A request held through the reset is answered after it
      written = previous ^ 32'h0000_0007;
      host_hold = 1'b1;
      fork
        reg_write(ADDR_CONFIG, written, ACCESS_CYCLES + 32);
        begin
          wait (reg_req === 1'b1);
          repeat (3) @(negedge clk_reg);
          reg_reset(REG_RESET_CYCLES, "reg reset with the request held");
        end
      join
      host_hold = 1'b0;
      reg_expect(ADDR_CONFIG, written & CONFIG_MASK, "write held through the reg reset");
      reg_write(ADDR_CONFIG, previous);

      // Reset while idle leaves the core alone
      reg_reset(REG_RESET_CYCLES, "reg reset while idle");
      expect_idle(1'b1, "after the idle reg reset");
      expect_counters("after the idle reg reset");

      // Accesses raised in the first clk_reg cycle after a reg reset
      reg_reset(REG_RESET_CYCLES, "reg reset before a read");
      access_after_reset(1'b0, ADDR_CONFIG, 32'h0, data, "read after a reg reset");
      if (data !== previous)
        fail($sformatf("read raised in the first cycle after a reg reset: CONFIG %h, expected %h", data, previous));
      written = previous ^ 32'h0000_0009;
      reg_reset(REG_RESET_CYCLES, "reg reset before a write");
      access_after_reset(1'b1, ADDR_CONFIG, written, data, "write after a reg reset");
      reg_expect(ADDR_CONFIG, written & CONFIG_MASK, "write raised in the first cycle after a reg reset");
      reg_write(ADDR_CONFIG, previous);

      // START raised in the first cycle after a reg reset is taken once: a second one would be refused
      reg_reset(REG_RESET_CYCLES, "reg reset before START");
      access_after_reset(1'b1, ADDR_CMD, CMD_START, data, "START after a reg reset");
      sweep_accum = config_expect[8];
      expect_status(ST_STATE | ST_SNAP_VALID, ST_ON | ST_SWEEP | (snap_valid_expect ? ST_SNAP_VALID : 32'h0),
                    "START raised in the first cycle after a reg reset");
      reg_expect(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after a START raised after a reg reset");
      beats_done = 1'b0;
      fork
        send_sweep(0, 3, 0);
        poll_during_beats("sweep after the reg resets");
      join
      wait_sweep_done("sweep after the reg resets");
      expect_dump(0);
      check_results(16, "sweep after the reg resets");
    endtask

    // Reads whose values no reset changes, until traffic_stop is set
    task safe_traffic(input string where);
      logic [15:0] addr;
      logic [31:0] data;
      logic [31:0] expected;
      int choice;
      while (!traffic_stop) begin
        choice = random_below(3);
        if (choice == 0) begin
          addr = ADDR_ID;
          expected = ID_VALUE;
        end else if (choice == 1) begin
          choice = random_below(256);
          addr = case_cfg[choice][47:32];
          expected = case_cfg[choice][31:0];
        end else begin
          addr = 16'h0016 + 16'(random_below(16'hEA));
          expected = 32'h0;
        end
        reg_read(addr, data, ACCESS_CYCLES + 64);
        if (!host_dropped && data !== expected)
          fail($sformatf("%s: read of %h gave %h, expected %h", where, addr, data, expected));
        repeat (random_below(4)) @(negedge clk_reg);
      end
    endtask

    // Random traffic and random times for one reset at its minimum length
    task reset_in_traffic(input int kind, input int which, input string where);
      longint seen;
      int delay;
      start_sweep(where);
      beats_done = 1'b0;
      traffic_stop = 1'b0;
      delay = random_below(case_frames * 512 - 64);
      fork
        send_sweep(0, 2, 0);
        safe_traffic(where);
        begin
          if (kind == 0) begin
            wait_beats(delay);
          end else begin
            wait_beats_done();
            wait_dump(seen, where);
            repeat (random_below(900)) @(posedge clk_core);
          end
          if (which == 0)
            core_reset(CORE_RESET_CYCLES, where);
          else if (which == 1)
            reg_reset(REG_RESET_CYCLES, where);
          else
            both_resets(where);
          traffic_stop = 1'b1;
        end
      join
      if (which == 1) begin
        wait_sweep_done(where, kind == 0 ? -1 : seen);
        expect_dump(0);
        check_results(16, where);
      end else begin
        expect_status(ST_AFTER_RESET, 32'h0, {where, ", after the reset"});
        check_reset_values(1'b1, {where, ", after the reset"});
        wait (pwr_ack === 1'b0);
        apply_config();
        power_up(where);
      end
    endtask

    task test_reset_min();
      logic acked;
      int lets_acked = 0;
      logic [31:0] previous;
      logic [31:0] written;
      logic [31:0] data;
      logic dropped;
      int outcome;
      int outcomes [2] = '{0, 0};
      int drops = 0;
      int span;
      int which;
      int kind;
      string name;
      start_watchdog(600);
      bring_up(CORE_RESET_CYCLES, REG_RESET_CYCLES);
      load_case("accum");
      apply_config();

      // Core reset in power-up before pwr_ack rises: the request must be completed first
      command(CMD_POWER_UP);
      while (pwr_req !== 1'b1)
        @(negedge clk_reg);
      repeat (random_below(pwr_up_cycles / 2)) @(negedge clk_reg);
      if (pwr_ack !== 1'b0)
        fail("pwr_ack rose before the reset in power-up");
      core_reset(CORE_RESET_CYCLES, "reset in power-up");
      wait (pwr_ack === 1'b1);
      expect_pwr_req_low(LOSS_REG_CYCLES + 4, "request after the reset in power-up");
      expect_status(ST_ON | ST_SWEEP | ST_DUMP | ST_SNAP_VALID, 32'h0, "after the reset in power-up");
      wait (pwr_ack === 1'b0);
      apply_config();
      power_up("power-up after the reset in power-up");

      // Each reset, alone and together, in random traffic at a random time
      for (int i = 0; i < 6; i++) begin
        which = (i + 1) % 3;
        kind = random_below(2);
        if (which == 0)
          name = "core reset";
        else if (which == 1)
          name = "reg reset";
        else
          name = "both resets";
        if (kind == 0)
          name = {name, " in a sweep"};
        else
          name = {name, " in a dump"};
        reset_in_traffic(kind, which, name);
      end

      // A reset in each cycle of one register transfer. The slices stay off.
      core_reset(CORE_RESET_CYCLES, "slices off for the transfer scan");
      wait (pwr_ack === 1'b0);
      span = int'(8.0 * 4.0 / core_period) + 4;
      previous = 32'h0;
      config_expect = '0;
      for (int offset = 0; offset < span; offset++) begin
        written = (random32() & CONFIG_MASK) | 32'h1;
        fork
          reg_write(ADDR_CONFIG, written);
          begin
            wait (reg_req === 1'b1);
            repeat (offset) @(posedge clk_core);
            reg_reset(REG_RESET_CYCLES, $sformatf("reg reset %0d cycles into a write", offset));
          end
        join
        dropped = host_dropped;
        if (dropped)
          drops++;
        reg_read(ADDR_CONFIG, data);
        if (data !== previous && data !== written)
          fail($sformatf("reg reset %0d cycles into a write: CONFIG %h, neither %h nor %h", offset, data, previous, written));
        else if (!dropped && data !== written)
          fail($sformatf("reg reset %0d cycles after an acknowledged write: CONFIG %h", offset, data));
        previous = random32() & CONFIG_MASK;
        reg_write(ADDR_CONFIG, previous);
        reg_expect(ADDR_CONFIG, previous, $sformatf("write after the reg reset at %0d", offset));
      end
      note($sformatf("reg reset scan: %0d of %0d writes dropped", drops, span));
      for (int offset = 0; offset < span; offset++) begin
        written = (random32() & CONFIG_MASK) | 32'h1;
        host_hold = 1'b1;
        fork
          reg_write(ADDR_CONFIG, written, ACCESS_CYCLES + 32);
          begin
            wait (reg_req === 1'b1);
            repeat (offset) @(posedge clk_core);
            core_reset(CORE_RESET_CYCLES, $sformatf("core reset %0d cycles into a write", offset));
          end
        join
        host_hold = 1'b0;
        check_write_through_core_reset(written, $sformatf("core reset %0d cycles into a write", offset), outcome);
        outcomes[outcome]++;
        reg_expect(ADDR_ID, ID_VALUE, "read after a core reset in a write");
      end
      note($sformatf("core reset scan: %0d writes acknowledged before the reset, %0d after it", outcomes[0],
                     outcomes[1]));
      for (int offset = 0; offset < span; offset++) begin
        write_let_go((random32() & CONFIG_MASK) | 32'h1, offset, CORE_RESET_CYCLES, 1,
                     $sformatf("core reset %0d cycles after the capture edge of a write let go", offset), acked);
        if (acked)
          lets_acked++;
      end
      note($sformatf("core reset scan with the write let go: %0d of %0d acknowledged before the reset", lets_acked,
                     span));
      for (int offset = 0; offset < span; offset++) begin
        reg_write(ADDR_CONFIG, 32'h0000_0101);
        fork
          reg_read(ADDR_CONFIG, data);
          begin
            wait (reg_req === 1'b1);
            repeat (offset) @(posedge clk_core);
            both_resets($sformatf("both resets %0d cycles into a read", offset));
          end
        join
        reg_expect(ADDR_CONFIG, 32'h0, "CONFIG after both resets");
        expect_status(ST_AFTER_RESET, 32'h0, "after both resets in a read");
      end

      // The block still works
      wait (pwr_ack === 1'b0);
      apply_config();
      power_up("final power-up");
      run_sweep(0, 1, 0, 32, "final sweep");
    endtask

    // Back-to-back beats are counted and dropped, and leave the sweep unchanged
    task test_protocol();
      longint seen;
      start_watchdog(600);
      bring_up(20, 6);
      load_case("accum");
      apply_config();
      power_up("power-up");

      // Three beats in a row with no sweep: two errors
      @(negedge clk_core);
      bus.smp_valid <= 1'b1;
      repeat (2) begin
        @(negedge clk_core);
        count_protocol_error();
      end
      @(negedge clk_core);
      bus.smp_valid <= 1'b0;
      expect_counters("three beats in a row");
      expect_idle(1'b1, "three beats in a row");
      clear_sticky();
      expect_counters("after CLEAR");
      send_idle_beats(40);
      expect_counters("spaced beats with no sweep");

      // Beats closer than the spacing by two cycles or more, each counted whether the beat before
      // it was taken or dropped
      for (int distance = 2; distance < BEAT_SPACING; distance++) begin
        @(negedge clk_core);
        bus.smp_valid <= 1'b1;
        repeat (2) begin
          hold_low(distance - 1);
          @(negedge clk_core);
          bus.smp_valid <= 1'b1;
          count_protocol_error();
        end
        hold_low(BEAT_SPACING - 1);
        expect_counters($sformatf("three beats %0d cycles apart", distance));
        note($sformatf("three beats %0d cycles apart: PROTO_COUNT %0d", distance, proto_count_expect));
        send_idle_beats(8);
        expect_counters($sformatf("spaced beats after beats %0d cycles apart", distance));
      end

      // A sweep with injected beats at every distance under the spacing, each dropped, so the
      // snapshot and the frame count are those of the case
      run_sweep(0, 2, 48, 64, "sweep with injected beats");
      note($sformatf("%0d protocol errors injected", injected));
      for (int distance = 1; distance < BEAT_SPACING; distance++) begin
        note($sformatf("beats injected at a distance of %0d: %0d", distance, injected_at[distance]));
        if (injected_at[distance] == 0)
          fail($sformatf("no beat injected %0d cycles after a beat", distance));
      end
      start_sweep("second sweep with injected beats");
      beats_done = 1'b0;
      fork
        send_sweep(1, 1, 24);
        poll_during_beats("second sweep with injected beats");
      join
      @(negedge clk_core);
      bus.smp_valid <= 1'b1;
      @(negedge clk_core);
      count_protocol_error();
      @(negedge clk_core);
      bus.smp_valid <= 1'b0;
      repeat (BEAT_SPACING - 2) @(negedge clk_core);
      send_idle_beats(20);
      wait_sweep_done("second sweep with injected beats");
      expect_dump(1);
      check_results(64, "second sweep with injected beats");

      // The counter saturates
      clear_sticky();
      @(negedge clk_core);
      bus.smp_valid <= 1'b1;
      repeat (65540) begin
        @(negedge clk_core);
        bus.smp_data <= {random32(), random32()};
        count_protocol_error();
      end
      @(negedge clk_core);
      bus.smp_valid <= 1'b0;
      expect_counters("saturated count");
      clear_sticky();
      expect_counters("count cleared");
    endtask

    // Register map, window, command outcomes and refusals
    task test_host();
      logic [31:0] data;
      logic [31:0] cycles;
      logic [31:0] status;
      logic [127:0] word;
      logic [15:0] addr;
      longint seen;
      longint since;
      int mismatches;
      int attempts;
      int control_latency;
      logic [31:0] status_in_dump;
      logic [15:0] unused [18] = '{16'h000A, 16'h000B, 16'h000C, 16'h000F, 16'h0016, 16'h0017, 16'h001F, 16'h0020,
                                   16'h0080, 16'h00FF, 16'h0200, 16'h0400, 16'h0800, 16'h0FFF, 16'h2000, 16'h4000,
                                   16'h8000, 16'hFFFF};
      logic [15:0] writable [8] = '{ADDR_CONFIG, ADDR_FRAMES, ADDR_A_NOM0, ADDR_A_NOM1, ADDR_FREQ0, ADDR_FREQ1,
                                    ADDR_PHASE0_0, ADDR_PHASE0_1};
      logic [15:0] read_only [7] = '{ADDR_ID, ADDR_STATUS, ADDR_SWEEP_COUNT, ADDR_PROTO_COUNT, ADDR_FRAME_COUNT,
                                     ADDR_SNAP_FLAGS, ADDR_FRAME_CYCLES};
      logic [31:0] bad_frames [9];
      start_watchdog(600);
      if (SLICES == 4)
        bad_frames = '{32'h0, 32'h2, 32'h3, 32'h5, 32'h6, 32'h1_0001, 32'h1_0004, 32'h1_FFFC, 32'hFFFF_FFFF};
      else
        bad_frames = '{32'h0, 32'h1, 32'h3, 32'h5, 32'h7, 32'h1_0001, 32'h1_0002, 32'h1_FFFE, 32'hFFFF_FFFF};
      bring_up(20, 6);

      // Reset values and writable bits
      check_reset_values(1'b1, "reset values");
      foreach (writable[i]) begin
        addr = writable[i];
        reg_write(addr, 32'hFFFF_FFFF);
        reg_expect(addr, register_mask(addr), "all ones");
        reg_write(addr, 32'hA5C3_5A3C);
        reg_expect(addr, 32'hA5C3_5A3C & register_mask(addr), "pattern");
        reg_write(addr, 32'h5A3C_A5C3);
        reg_expect(addr, 32'h5A3C_A5C3 & register_mask(addr), "inverse pattern");
        reg_write(addr, addr == ADDR_FRAMES ? 32'd4 : 32'h0);
      end
      foreach (read_only[i]) begin
        reg_write(read_only[i], 32'hFFFF_FFFF);
      end
      command(32'hFFFF_FFF0);
      command(32'h0);
      check_reset_values(1'b1, "read-only registers written");
      expect_status(ST_AFTER_RESET, 32'h0, "read-only registers written");

      // Unused addresses
      foreach (unused[i]) begin
        reg_write(unused[i], 32'hFFFF_FFFF);
        reg_expect(unused[i], 32'h0, $sformatf("unused address %h", unused[i]));
      end
      check_reset_values(1'b1, "unused addresses written");
      expect_status(ST_AFTER_RESET, 32'h0, "unused addresses written");

      // Window words at both ends and between
      for (int j = 0; j < 256; j += 17) begin
        reg_write(ADDR_WINDOW + 16'(j), {16'(j * 97), 16'(~j * 31)});
      end
      for (int j = 0; j < 256; j += 17) begin
        reg_expect(ADDR_WINDOW + 16'(j), {16'(j * 97), 16'(~j * 31)}, "window word");
      end

      // Inputs moved after the capture edge leave the access as captured
      reg_write(ADDR_A_NOM0, 32'h0_1234);
      reg_write(ADDR_A_NOM1, 32'h1_0FED);
      access_moved(1'b1, ADDR_A_NOM0, 32'h0_5A5A, 1'b0, ADDR_A_NOM1, 32'h1_7777, data, "write moved to a read");
      if (data !== 32'h0)
        fail($sformatf("write moved to a read after the capture edge: reg_rdata %h", data));
      reg_expect(ADDR_A_NOM0, 32'h0_5A5A, "write moved to a read after the capture edge");
      reg_expect(ADDR_A_NOM1, 32'h1_0FED, "register named after the capture edge of a write");
      access_moved(1'b0, ADDR_A_NOM1, 32'hFFFF_FFFF, 1'b1, ADDR_A_NOM0, 32'h0_3C3C, data, "read moved to a write");
      if (data !== 32'h1_0FED)
        fail($sformatf("read moved to a write after the capture edge: reg_rdata %h, expected 10fed", data));
      reg_expect(ADDR_A_NOM0, 32'h0_5A5A, "register named after the capture edge of a read");
      access_moved(1'b0, ADDR_A_NOM0, 32'h0, 1'b0, ADDR_ID, 32'h0, data, "read with its address moved");
      if (data !== 32'h0_5A5A)
        fail($sformatf("read with its address moved after the capture edge: reg_rdata %h, expected 05a5a", data));
      access_moved(1'b1, ADDR_WINDOW + 16'd5, 32'hC0DE_0005, 1'b1, ADDR_WINDOW + 16'd6, 32'hBAD0_0006, data,
                   "window write with its address and data moved");
      reg_write(ADDR_WINDOW + 16'd6, 32'h1357_9BDF);
      access_moved(1'b1, ADDR_WINDOW + 16'd6, 32'h0000_0006, 1'b1, ADDR_WINDOW + 16'd5, 32'hBAD1_0005, data,
                   "second window write with its address and data moved");
      reg_expect(ADDR_WINDOW + 16'd5, 32'hC0DE_0005, "window word written before its neighbour");
      access_moved(1'b0, ADDR_WINDOW + 16'd6, 32'h0, 1'b1, ADDR_WINDOW + 16'd5, 32'hBAD2_0005, data,
                   "window read moved to a write");
      if (data !== 32'h0000_0006)
        fail($sformatf("window read moved after the capture edge: reg_rdata %h, expected 00000006", data));
      reg_expect(ADDR_WINDOW + 16'd5, 32'hC0DE_0005, "window word named after the capture edge of a read");
      reg_write(ADDR_A_NOM0, 32'h0);
      reg_write(ADDR_A_NOM1, 32'h0);

      // Commands with the slices off
      refused_start("START with the slices off");
      command(CMD_POWER_DOWN);
      expect_idle(1'b0, "POWER_DOWN with the slices off");
      clear_sticky();
      expect_idle(1'b0, "CLEAR");
      load_case("accum");
      apply_config();

      // POWER_UP with START in one write: the power-up is taken, the start refused
      since = reg_cycles;
      command(CMD_POWER_UP | CMD_START);
      set_sticky(STICKY_START_REFUSED);
      expect_status(ST_STATE, ST_PWR_BUSY, "POWER_UP with START");
      refused_start("START in power-up");
      command(CMD_POWER_DOWN);
      command(CMD_POWER_UP);
      expect_status(ST_STATE, ST_PWR_BUSY, "POWER_DOWN and POWER_UP in power-up");
      wait_on(since, "power-up with commands in it");
      clear_sticky();

      // Invalid frame counts
      foreach (bad_frames[i]) begin
        reg_write(ADDR_FRAMES, bad_frames[i]);
        reg_expect(ADDR_FRAMES, bad_frames[i] & FRAMES_MASK, "invalid FRAMES");
        refused_start($sformatf("START with FRAMES %h", bad_frames[i] & FRAMES_MASK));
        clear_sticky();
        note($sformatf("START with FRAMES %0d refused", bad_frames[i] & FRAMES_MASK));
      end
      reg_write(ADDR_FRAMES, 32'(case_frames));
      expect_idle(1'b1, "after invalid frame counts");

      // Sweep with host traffic: window, CONFIG, refused commands and STARTs around the last beat
      start_sweep("sweep with host traffic");
      beats_done = 1'b0;
      fork
        send_sweep(0, 2, 0);
        begin
          // The data path has priority on the window macro, so a host access waits at most two
          // clk_core cycles, under one clk_reg cycle more than a control register
          reg_expect(ADDR_ID, ID_VALUE, "ID in a sweep");
          control_latency = host_latency;
          for (int i = 0; i < case_cfg_count; i += 29) begin
            addr = case_cfg[i][47:32];
            if (addr >= ADDR_WINDOW && addr < ADDR_WINDOW + 16'h100) begin
              reg_expect(addr, case_cfg[i][31:0], "window read in a sweep");
              if (host_latency > control_latency + 1)
                fail($sformatf("window read in a sweep took %0d clk_reg cycles, a register %0d", host_latency,
                               control_latency));
              reg_write(addr, case_cfg[i][31:0]);
              if (host_latency > control_latency + 1)
                fail($sformatf("window write in a sweep took %0d clk_reg cycles, a register %0d", host_latency,
                               control_latency));
            end
          end
          note($sformatf("window accesses in a sweep checked against %0d clk_reg cycles", control_latency));
          reg_write(ADDR_CONFIG, config_expect ^ 32'h0000_0107);
          refused_start("START in a sweep");
          command(CMD_POWER_DOWN);
          set_sticky(STICKY_PDOWN_REFUSED);
          expect_status(ST_STATE, ST_ON | ST_SWEEP, "POWER_DOWN in a sweep");
          command(CMD_POWER_UP);
          expect_status(ST_STATE, ST_ON | ST_SWEEP, "POWER_UP in a sweep");
          command(CMD_CLEAR | CMD_START);
          sticky_expect = '0;
          set_sticky(STICKY_START_REFUSED);
          expect_status(ST_STATE, ST_ON | ST_SWEEP, "CLEAR with START in a sweep");
          wait_beats(case_frames * 512 - 16);

          // STARTs back to back from before the last beat into the dump
          seen = -1;
          attempts = 0;
          while (seen < 0 || attempts < 6) begin
            command(CMD_START);
            read_status(status, "START around the last beat");
            if ((status & (ST_ON | ST_PWR_BUSY)) !== ST_ON)
              fail($sformatf("STATUS %h around the last beat", status));
            if (status[3] === 1'b1 && seen < 0)
              seen = core_cycles;
            if (seen >= 0)
              attempts++;
            if (status[2] !== 1'b1 && status[3] !== 1'b1) begin
              fail("sweep and dump over while STARTs were sent");
              break;
            end
          end
          command(CMD_POWER_DOWN);
          set_sticky(STICKY_PDOWN_REFUSED);
          expect_status(ST_STATE, ST_ON | ST_DUMP, "POWER_DOWN in a dump");
        end
      join
      wait_sweep_done("sweep with host traffic", seen);
      expect_dump(0);
      check_results(32, "sweep with host traffic");
      reg_expect(ADDR_CONFIG, (config_expect), "CONFIG written in the sweep");

      // A refused START leaves the frame counters alone
      reg_read(ADDR_FRAME_CYCLES, cycles);
      if (longint'(cycles) < FRAME_MIN_CYCLES || longint'(cycles) > FRAME_MAX_CYCLES)
        fail($sformatf("FRAME_CYCLES %0d", cycles));
      reg_write(ADDR_FRAMES, 32'h3);
      refused_start("START with 3 frames after a sweep");
      reg_expect(ADDR_FRAME_CYCLES, cycles, "FRAME_CYCLES after a refused START");
      reg_expect(ADDR_FRAME_COUNT, 32'(case_frames), "FRAME_COUNT after a refused START");
      reg_write(ADDR_FRAMES, 32'(case_frames));
      for (int i = 0; i < case_cfg_count; i++)
        if (case_cfg[i][47:32] == ADDR_CONFIG)
          reg_write(ADDR_CONFIG, case_cfg[i][31:0]);

      // Snapshot writes are ignored
      for (int w = 0; w < 4; w++)
        reg_write(ADDR_SNAPSHOT + 16'h0C00 + 16'(4 * 255 + w), 32'hFFFF_FFFF);
      reg_write(ADDR_SNAPSHOT, 32'h1234_5678);
      mismatches = 0;
      check_bin(3, 255, mismatches, "snapshot after writes");
      check_bin(0, 0, mismatches, "snapshot after writes");

      // CLEAR with START, and a snapshot read that must wait for the dump
      command(CMD_CLEAR | CMD_START);
      sticky_expect = '0;
      proto_count_expect = 0;
      sweep_accum = config_expect[8];
      expect_status(ST_STATE, ST_ON | ST_SWEEP, "CLEAR with START");
      beats_done = 1'b0;
      fork
        send_sweep(1, 3, 0);
        poll_during_beats("sweep with a waiting read");
      join
      wait_dump(seen, "sweep with a waiting read");
      refused_start("START in a dump");

      // A register read in a dump is answered at once; only the snapshot waits
      read_status(status_in_dump, "STATUS in a dump");
      if ((status_in_dump & ST_DUMP) == '0)
        fail("a STATUS read in a dump was held until the dump ended");
      since = reg_cycles;
      read_snapshot_word(3, 255, word, SNAPSHOT_CYCLES);
      if (reg_cycles - since < (DUMP_MIN_CYCLES / 2) / 4)
        fail($sformatf("snapshot read in a dump took only %0d clk_reg cycles", reg_cycles - since));
      wait_sweep_done("sweep with a waiting read", seen);
      expect_dump(1);
      if (word !== snap_model[3 * 256 + 255])
        fail($sformatf("snapshot read in a dump gave %h, expected %h", word, snap_model[3 * 256 + 255]));
      check_results(16, "sweep with a waiting read");

      // All four commands in one write: power-down taken, power-up ignored, start refused
      since = reg_cycles;
      command(CMD_CLEAR | CMD_POWER_DOWN | CMD_POWER_UP | CMD_START);
      sticky_expect = '0;
      set_sticky(STICKY_START_REFUSED);
      expect_status(ST_STATE, ST_PWR_BUSY, "all four commands");
      do
        read_status(status, "power-down from all four commands");
      while (status[1] === 1'b1 && reg_cycles - since < longint'(pwr_down_cycles) + 400);
      expect_idle(1'b0, "after all four commands");
      if (pwr_req !== 1'b0 || pwr_ack !== 1'b0)
        fail("slices not powered down by all four commands");

      // POWER_DOWN with POWER_UP while off: the power-up is taken
      since = reg_cycles;
      command(CMD_POWER_DOWN | CMD_POWER_UP);
      expect_status(ST_STATE | ST_PDOWN_REFUSED, ST_PWR_BUSY, "POWER_DOWN with POWER_UP while off");
      wait_on(since, "POWER_DOWN with POWER_UP");

      // POWER_DOWN with START while on: the start is refused
      command(CMD_POWER_DOWN | CMD_START);
      set_sticky(STICKY_START_REFUSED);
      expect_status(ST_STATE, ST_PWR_BUSY, "POWER_DOWN with START");
      do
        read_status(status, "power-down with START");
      while (status[1] === 1'b1);
      expect_idle(1'b0, "after POWER_DOWN with START");
      expect_counters("host end");

      // test_mode holds pwr_req high with the controller frozen
      pwr_enable = 1'b0;
      @(negedge clk_reg);
      #(1.0);
      bus.test_mode = 1'b1;
      #(0.1);
      if (pwr_req !== 1'b1)
        fail($sformatf("pwr_req %b as test_mode rose", pwr_req));
      reg_expect(ADDR_ID, ID_VALUE, "ID in test_mode with the reset synchronizers bypassed");
      #(1.0);
      bus.test_mode = 1'b0;
      repeat (4) @(negedge clk_reg);
      if (pwr_req !== 1'b0)
        fail($sformatf("pwr_req %b after test_mode", pwr_req));
      pwr_enable = 1'b1;

`ifdef XSP_RTL_PROBES
      clamp_enables();
`endif
    endtask

`ifdef XSP_RTL_PROBES

    // Move test_mode and scan_en at falling edges of clk_core
    task drive_test_pins(input logic mode, input logic shift);
      @(negedge clk_core);
      bus.test_mode = mode;
      scan_en_request = shift;
      repeat (2) @(negedge clk_core);
    endtask

    task step_test_pins(input string where);
      for (int setting = 0; setting < 4; setting++) begin
        drive_test_pins(setting[1], setting[0]);
        repeat (8) @(negedge clk_core);
      end
      drive_test_pins(1'b0, 1'b0);
      note($sformatf("%s: test_mode and scan_en stepped", where));
    endtask

    // Clamp enables under every value of test_mode, scan_en and pwr_ack, with the slices off and on
    task clamp_enables();
      longint edges_before [16];
      string counts;
      int cycles;
      edges_before = iso_edges;

      // Slices off, pwr_ack low. The controller is frozen, because test_mode holds pwr_req high.
      pwr_enable = 1'b0;
      step_test_pins("slices off, pwr_ack low");

      // Slices off, pwr_ack high: the controller answers the request that test_mode holds
      drive_test_pins(1'b1, 1'b0);
      pwr_enable = 1'b1;
      cycles = 0;
      while (pwr_ack !== 1'b1 && cycles < pwr_up_cycles + 64) begin
        @(negedge clk_reg);
        cycles++;
      end
      if (pwr_ack !== 1'b1)
        fail("clamp phase: pwr_ack did not rise for test_mode");
      pwr_enable = 1'b0;
      step_test_pins("slices off, pwr_ack high");

      // Let pwr_ack fall again with the slices still off
      pwr_enable = 1'b1;
      cycles = 0;
      while (pwr_ack !== 1'b0 && cycles < pwr_down_cycles + 64) begin
        @(negedge clk_reg);
        cycles++;
      end
      if (pwr_ack !== 1'b0)
        fail("clamp phase: pwr_ack did not fall after test_mode");
      expect_idle(1'b0, "after test_mode with the slices off");

      // Slices on, pwr_ack high
      power_up("power-up for the clamp phase");
      step_test_pins("slices on, pwr_ack high");

      // Slices on, pwr_ack low: a loss under each value, seen until the sequencer isolates
      for (int setting = 0; setting < 4; setting++) begin
        drive_test_pins(setting[1], setting[0]);
        power_loss();
        set_sticky(STICKY_PWR_LOST);
        snap_valid_expect = 1'b0;
        drive_test_pins(1'b0, 1'b0);
        expect_pwr_req_low(LOSS_REG_CYCLES, "loss in the clamp phase");
        expect_idle(1'b0, "after a loss in the clamp phase");
        clear_sticky();
        power_up($sformatf("power-up after loss %0d in the clamp phase", setting));
      end

      // Every value of iso_q, test_mode, scan_en and pwr_ack must have met a clk_core edge
      counts = "";
      for (int i = 0; i < 16; i++) begin
        counts = {counts, $sformatf(" %b:%0d", 4'(i), iso_edges[i] - edges_before[i])};
        if (iso_edges[i] == edges_before[i])
          fail($sformatf("clamp phase: no clk_core edge with iso_q %b, test_mode %b, scan_en %b, pwr_ack %b", i[3],
                         i[2], i[1], i[0]));
      end
      note($sformatf("clamp phase: clk_core edges by iso_q, test_mode, scan_en, pwr_ack:%s", counts));

      // A core reset clears what the open clock gates left behind, then a sweep must still run
      core_reset(CORE_RESET_CYCLES, "reset after the clamp phase");
      expect_status(ST_AFTER_RESET, 32'h0, "after the clamp phase");
      check_reset_values(1'b1, "after the clamp phase");
      wait (pwr_ack === 1'b0);
      apply_config();
      power_up("power-up after the clamp phase");
      run_sweep(0, 2, 0, 16, "sweep after the clamp phase");
    endtask

    // Losses of pwr_ack against the frame timer, with the first synchronizer stage taking the fall
    // and missing it
    task test_frame_loss();
      start_watchdog(900);
      bring_up(20, 6);
      load_case("power_cycle");
      apply_config();
      power_up("power-up");
      frame_losses(-2, 3, 1'b0);
      frame_losses(-2, 3, 1'b1);
      sweep_after_losses("frame timer: sweep after the losses");
    endtask

    // Clamps in test_mode. With pwr_ack high, shift opens them and capture makes them follow the
    // copies. With pwr_ack low every clamp drives 0 through shift, capture and the edges of
    // test_mode and scan_en, with the copies at 0 and at 1.
    task test_clamps();
      string counts;
      start_watchdog(400);
      bring_up(20, 6);
      power_up("power-up for the test-mode clamps");
      pwr_enable = 1'b0;
      slices_forced = 1'b1;
      clamp_checks = 1'b1;

      // pwr_ack high: capture with the copies as the power-up left them, shift, then capture with
      // the copies at 1 and at 0
      drive_test_pins(1'b1, 1'b0);
      repeat (4) @(negedge clk_core);
      drive_test_pins(1'b1, 1'b1);
      copies_free = 1'b1;
      copy_value = 1'b1;
      copies_forced = 1'b1;
      repeat (8) @(negedge clk_core);
      drive_test_pins(1'b1, 1'b0);
      repeat (4) @(negedge clk_core);
      drive_test_pins(1'b1, 1'b1);
      copy_value = 1'b0;
      repeat (8) @(negedge clk_core);
      drive_test_pins(1'b1, 1'b0);
      repeat (4) @(negedge clk_core);

      // pwr_ack lost in shift with the copies at 0
      drive_test_pins(1'b1, 1'b1);
      power_loss();
      set_sticky(STICKY_PWR_LOST);
      snap_valid_expect = 1'b0;
      repeat (8) @(negedge clk_core);

      // Shift, capture and scan_en edges with the copies at 0, then at 1
      for (int value = 0; value < 2; value++) begin
        copy_value = value[0];
        drive_test_pins(1'b1, 1'b1);
        repeat (8) @(negedge clk_core);
        drive_test_pins(1'b1, 1'b0);
        repeat (4) @(negedge clk_core);
        for (int edge_count = 0; edge_count < 8; edge_count++)
          drive_test_pins(1'b1, edge_count[0]);
      end

      // Edges of test_mode, with the copies at 1 so that the clamps stay closed out of test_mode
      step_test_pins("pwr_ack low, copies at 1");
      drive_test_pins(1'b1, 1'b0);
      repeat (4) @(negedge clk_core);
      clamp_checks = 1'b0;

      // Every slice sampled in test_mode under each pwr_ack, scan_en and copy, and every clamp open
      // to both values of its slice output
      for (int n = 0; n < SLICES; n++) begin
        counts = "";
        for (int i = 0; i < 8; i++) begin
          counts = {counts, $sformatf(" %b:%0d", 3'(i), clamp_counts[n][i])};
          if (clamp_counts[n][i] == 0)
            fail($sformatf("slice %0d: no sample in test_mode with pwr_ack %b, scan_en %b, copy %b", n, i[2], i[1],
                           i[0]));
        end
        note($sformatf("slice %0d: test-mode samples by pwr_ack, scan_en, copy:%s", n, counts));
      end
      if (clamp_passed_one !== '1 || clamp_passed_zero !== '1)
        fail($sformatf("clamp case: %0d clamps never passed a 1 and %0d never a 0 while open",
                       $countones(~clamp_passed_one), $countones(~clamp_passed_zero)));

      // Let go of the slices and copies, reset, and run a sweep
      copies_forced = 1'b0;
      slices_forced = 1'b0;
      repeat (4) @(negedge clk_core);
      copies_free = 1'b0;
      drive_test_pins(1'b0, 1'b0);
      core_reset(CORE_RESET_CYCLES, "reset after the test-mode clamps");
      expect_status(ST_AFTER_RESET, 32'h0, "after the test-mode clamps");
      pwr_enable = 1'b1;
      load_case("accum");
      apply_config();
      power_up("power-up after the test-mode clamps");
      run_sweep(0, 2, 0, 16, "sweep after the test-mode clamps");
    endtask
`endif

    // Sweeps in test_mode with scan_en low and pwr_ack high, where the clamps must pass the slices
    // as in functional use, then the exit from test mode and a sweep after it. The slices must be
    // on with the case loaded. The task reads only pins and registers, so that it runs on a
    // flattened netlist as well.
    task test_mode_sweeps();
      // Raise test_mode with scan_en low and both resets high
      @(negedge clk_core);
      bus.test_mode = 1'b1;
      note("test_mode raised with the slices on");
      repeat (4) @(negedge clk_reg);
      if (pwr_req !== 1'b1 || pwr_ack !== 1'b1 || scan_en !== 1'b0)
        fail($sformatf("test_mode raised: pwr_req %b, pwr_ack %b, scan_en %b", pwr_req, pwr_ack, scan_en));
      expect_idle(1'b1, "test_mode raised with the slices on");
      expect_counters("test_mode raised with the slices on");

      // Both sweeps of the case, the second added to the first's snapshot
      for (int s = 0; s < case_sweeps; s++)
        run_sweep(s, 2, 0, 64, $sformatf("sweep %0d in test_mode", s));
      if (pwr_req !== 1'b1 || pwr_ack !== 1'b1)
        fail($sformatf("after the sweeps in test_mode: pwr_req %b, pwr_ack %b", pwr_req, pwr_ack));

      // The core reset powers the slices down, so the request falls once the resets are released
      leave_test_mode("leaving test_mode");
      expect_pwr_req_low(LOSS_REG_CYCLES, "request after test_mode");
      expect_status(ST_AFTER_RESET, 32'h0, "after test_mode");
      check_reset_values(1'b1, "after test_mode");
      wait (pwr_ack === 1'b0);

      // Functional use again
      apply_config();
      power_up("power-up after test_mode");
      run_sweep(0, 2, 0, 16, "sweep after test_mode");
    endtask

    // Leave test mode: scan_en low, both resets low for their minimum lengths with the clocks
    // running, test_mode low, then the resets released
    task leave_test_mode(input string where);
      if (scan_en !== 1'b0)
        fail($sformatf("%s: scan_en %b", where, scan_en));
      #(0.113);
      bus.rst_core_n = 1'b0;
      bus.rst_reg_n = 1'b0;
      core_reset_start = $realtime;
      expect_core_reset();
      note($sformatf("%s: both resets at their minimum length", where));
      fork
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
      join

      // Lower test_mode with the resets still low
      @(negedge clk_core);
      bus.test_mode = 1'b0;
      note($sformatf("%s: test_mode lowered", where));
      fork
        begin
          @(posedge clk_core);
          #(0.113);
          bus.rst_core_n = 1'b1;
        end
        begin
          @(posedge clk_reg);
          #(0.213);
          bus.rst_reg_n = 1'b1;
        end
      join
      core_reset_end = $realtime;
      core_reset_end_cycle = reg_cycles;
    endtask

    // Saturating cases, flags after power-down, and a maximum sweep aborted by a loss
    task test_saturate();
      start_watchdog(900);
      bring_up(20, 6);
      load_case("fullscale");
      apply_config();
      power_up("power-up");
      for (int s = 0; s < case_sweeps; s++)
        run_sweep(s, 3, 0, SNAP_WORDS, $sformatf("fullscale sweep %0d", s));
      load_case("saturate");
      apply_config();
      for (int s = 0; s < case_sweeps; s++)
        run_sweep(s, 3, 0, 32, $sformatf("saturate sweep %0d", s));
      load_case("saturate_imag");
      apply_config();
      for (int s = 0; s < case_sweeps; s++)
        run_sweep(s, 3, 0, SNAP_WORDS, $sformatf("saturate_imag sweep %0d", s));

      // Flags stay readable with the slices off
      power_down("power-down");
      expect_idle(1'b0, "flags with the slices off");
      expect_counters("flags with the slices off");
      check_snapshot(16, "snapshot with the slices off");

      // FRAMES = 65536 is taken, then aborted by a loss
      reg_write(ADDR_FRAMES, 32'h1_0000);
      reg_expect(ADDR_FRAMES, 32'h1_0000, "FRAMES 65536");
      power_up("power-up for 65536 frames");
      start_sweep("65536 frames");
      beats_done = 1'b0;
      fork
        send_beats(0, 4 * 512, 0, 0);
        poll_during_beats("65536 frames");
      join
      repeat (64) @(negedge clk_core);
      reg_expect(ADDR_FRAME_COUNT, 32'd4, "frames dealt of 65536");
      expect_status(ST_STATE, ST_ON | ST_SWEEP, "65536 frames");
      power_loss();
      set_sticky(STICKY_PWR_LOST);
      snap_valid_expect = 1'b0;
      expect_pwr_req_low(LOSS_REG_CYCLES, "loss in a 65536-frame sweep");
      send_idle_beats(16);
      expect_idle(1'b0, "after the loss");
      expect_counters("after the loss");
      reg_write(ADDR_FRAMES, 32'(case_frames));
    endtask

    // pwr_ack lost inside a core reset, with the slices on or with a power-up waiting for its
    // acknowledge. The request is held through the reset and stays high after it as a new request,
    // so the controller must answer it before a POWER_UP written right after the reset can complete.
    task loss_in_core_reset(input int cycles, input logic in_power_up, input string where);
      longint since;
      longint answer_cycle;
      logic lost;
      logic rose_in_reset;
      logic answered;
      int lows;
      int waited;

      // Bring the handshake to its phase
      if (in_power_up) begin
        power_up_command(where);
        waited = 0;
        do begin
          @(posedge clk_reg);
          waited++;
        end while (!(pwr_req === 1'b1 && pwr_ack === 1'b0 && pwr_count >= pwr_up_cycles - 1)
                   && waited < pwr_up_cycles + 200);
        if (pwr_req !== 1'b1 || pwr_ack !== 1'b0 || pwr_count < pwr_up_cycles - 1)
          fail($sformatf("%s: no power-up about to be acknowledged, pwr_req %b, pwr_ack %b, controller count %0d", where,
                         pwr_req, pwr_ack, pwr_count));
      end else begin
        expect_status(ST_STATE | ST_PWR_LOST, ST_ON, {where, ", before the reset"});
        if (pwr_req !== 1'b1 || pwr_ack !== 1'b1)
          fail($sformatf("%s: slices on with pwr_req %b, pwr_ack %b", where, pwr_req, pwr_ack));
      end

      // Reset with the loss inside it, then POWER_UP at once
      lost = 1'b0;
      rose_in_reset = 1'b0;
      lows = 0;
      fork
        begin
          core_reset(cycles, where);
          since = reg_cycles;
          power_up_command({where, ", POWER_UP right after the reset"});
        end
        begin
          wait (rst_core_n === 1'b0);
          if (in_power_up) begin
            wait (pwr_ack === 1'b1 || rst_core_n === 1'b1);
            rose_in_reset = pwr_ack === 1'b1 && rst_core_n === 1'b0;
          end
          @(posedge clk_reg);
          #(0.1);
          pwr_loss_request = 1'b1;
          @(negedge clk_reg);
          #(0.01);
          if (pwr_ack !== 1'b0 || rst_core_n !== 1'b0)
            fail($sformatf("%s: loss not inside the reset, pwr_ack %b, rst_core_n %b", where, pwr_ack, rst_core_n));
          else
            note($sformatf("%s: pwr_ack dropped inside the reset at clk_reg cycle %0d", where, loss_cycle));
          lost = 1'b1;
        end

        // Watch pwr_req from the reset until the controller answers it
        begin
          wait (rst_core_n === 1'b0);
          waited = 0;
          while (!(lost && pwr_ack === 1'b1) && waited < LOSS_ANSWER_CYCLES + pwr_up_cycles + 64) begin
            @(negedge clk_reg);
            waited++;
            if (pwr_req !== 1'b1)
              lows++;
          end
        end
      join

      // Check the held request
      answered = lost && pwr_ack === 1'b1 && ack_rise_cycle > loss_cycle;
      answer_cycle = ack_rise_cycle;
      if (in_power_up && !rose_in_reset)
        fail($sformatf("%s: pwr_ack did not rise inside the reset", where));
      if (lows > 0) begin
        fail($sformatf("%s: request not held, pwr_req low in %0d clk_reg cycles from the reset to the next pwr_ack",
                       where, lows));
      end else if (!answered) begin
        fail($sformatf("%s: pwr_ack not raised again after the loss, pwr_req %b, pwr_ack %b", where, pwr_req, pwr_ack));
      end else begin
        note($sformatf("%s: held request answered, pwr_ack rose %0d clk_reg cycles after the loss", where,
                       answer_cycle - loss_cycle));
        expect_pwr_req_low(LOSS_REG_CYCLES + 4, {where, ", held request after pwr_ack"});
        expect_status(ST_STATE | ST_PWR_LOST, ST_PWR_BUSY, {where, ", POWER_UP waiting for pwr_ack low"});
      end

      // POWER_UP completes with its own handshake, then a normal power-down
      wait_on(since, where);
      if (lows == 0 && answered && (ack_fall_cycle <= answer_cycle || ack_rise_cycle <= ack_fall_cycle))
        fail($sformatf("%s: ON without pwr_ack falling and rising again after the held request", where));
      expect_status(ST_STATE | ST_PWR_LOST, ST_ON, {where, ", on after the power-up"});
      power_down(where);
      expect_status(ST_STATE | ST_PWR_LOST, 32'h0, {where, ", after the power-down"});
    endtask

    // Losses of pwr_ack around a power-down. The core takes POWER_DOWN at the edge at which
    // isolation rises, and the request register falls two edges later. A fall of pwr_ack taken at
    // that edge or earlier is a loss, and a later one is the normal end of the handshake.
    int down_falls = 0;
    int down_losses = 0;
    int down_open = 0;
    int down_failed = 0;
    realtime down_phase = -1.0;

    // Drop pwr_ack offset clk_core edges after a falling edge of clk_reg, at which POWER_DOWN is
    // written. The write raises reg_req at the next falling edge of clk_reg. after_request
    // returns whether pwr_req had fallen before pwr_ack, and loss whether PWR_LOST was set.
    task down_loss_at(input int offset, output logic after_request, output logic loss);
      string where;
      string outcome;
      logic [31:0] held;
      logic [31:0] status;
      realtime start_time;
      realtime phase;
      realtime request_time;
      realtime fall_time;
      longint capture_edge;
      longint taken_edge;
      longint iso_edge;
      logic certain_loss;
      logic decided;
      logic expect_loss;
      int polls;
      int errors_before;
      where = $sformatf("power-down with pwr_ack dropped at edge %0d", offset);
      errors_before = errors;

      // Bring the slices up idle, with a snapshot and a frame time for the loss to clear
      read_status(status, {where, ", before"});
      if (status[0] !== 1'b1)
        power_up({where, ", power-up"});
      if (!snap_valid_expect)
        run_sweep(0, 0, 0, 16, {where, ", sweep"});
      reg_read(ADDR_FRAME_CYCLES, held);
      if ($isunknown(held) || held == 0)
        fail($sformatf("%s: FRAME_CYCLES %h before the power-down, so nothing to keep or clear", where, held));

      // Start every fall at the same phase of clk_core against clk_reg. Unless the two periods
      // divide, the edge at which POWER_DOWN is taken would move by one against the start, and the
      // sweep could step over the edge that decides a loss.
      repeat (4) @(negedge clk_reg);
      if (down_phase < 0.0)
        down_phase = $realtime - core_rise_time;
      polls = 0;
      phase = $realtime - core_rise_time;
      while ((phase - down_phase > 0.002 || down_phase - phase > 0.002) && polls < 4000) begin
        @(negedge clk_reg);
        phase = $realtime - core_rise_time;
        polls++;
      end
      if (polls == 4000) begin
        fail($sformatf("%s: clk_core never came back to phase %0.3f ns against clk_reg", where, down_phase));
        finish_run();
      end

      // Write POWER_DOWN and drop pwr_ack, watching the request and the isolation copies
      start_time = $realtime;
      request_time = -1.0;
      fall_time = -1.0;
      capture_edge = -1;
      taken_edge = -1;
      iso_edge = -1;
      fork
        command(CMD_POWER_DOWN);
        begin
          repeat (offset + 1) @(negedge clk_core);
          cut_armed = 1'b1;
          @(posedge clk_core);
          #(cut_delay);
          fall_time = $realtime;
          #(0.01);
          if (pwr_ack !== 1'b0 || cut_edge < 0)
            fail($sformatf("%s: pwr_ack not dropped", where));
          taken_edge = cut_edge + 3;

          // Expect pwr_req low within 4 clk_reg cycles of the fall, for a loss and a normal end alike
          repeat (4) @(posedge clk_reg);
          #(0.01);
          if (pwr_req !== 1'b0)
            fail($sformatf("%s: pwr_req %b 4 clk_reg cycles after pwr_ack fell", where, pwr_req));
        end
        begin
          wait (reg_req === 1'b1);
          request_time = $realtime;
          @(posedge clk_reg);
          capture_edge = core_cycles;
        end
`ifdef XSP_PROBES
        begin
          if (probe_copies !== '0)
            fail($sformatf("%s: isolation copies %b before the power-down", where, probe_copies));
          for (int cycle = 0; cycle < 64 && iso_edge < 0; cycle++) begin
            @(negedge clk_core);
            if (probe_copies === '1)
              iso_edge = core_cycles;
          end
        end
`endif
      join
      if (offset == 0 && fall_time >= request_time)
        fail($sformatf("%s: the first fall at %0.3f ns is not ahead of reg_req at %0.3f ns", where, fall_time,
                       request_time));

      // Wait for the sequencer to leave the power-down
      polls = 0;
      do begin
        reg_read(ADDR_STATUS, status);
        polls++;
      end while (status[1] !== 1'b0 && polls < 32);
      if (status[1] !== 1'b0) begin
        fail($sformatf("%s: STATUS %h, PWR_BUSY still set %0d reads after the fall, pwr_req %b, pwr_ack %b", where,
                       status, polls, pwr_req, pwr_ack));

        // Let the controller answer the held request, so that the sweep can go on
        polls = 0;
        while ((status[1] !== 1'b0 || pwr_req !== 1'b0 || pwr_ack !== 1'b0) && polls < 400) begin
          reg_read(ADDR_STATUS, status);
          polls++;
        end
        if (status[1] !== 1'b0 || pwr_req !== 1'b0 || pwr_ack !== 1'b0) begin
          fail($sformatf("%s: the handshake never ended, STATUS %h, pwr_req %b, pwr_ack %b", where, status, pwr_req,
                         pwr_ack));
          finish_run();
        end
        note($sformatf("%s: handshake ended after the controller answered, STATUS %h", where, status));
      end

      // Decide between a loss and a normal end. Without the probes the pins decide two kinds of
      // fall only. One taken by the third clk_core edge after the capture edge is a loss, because
      // POWER_DOWN is taken after the capture edge and the request register falls two edges
      // later. One after pwr_req fell is a normal end.
      loss = status[8];
      certain_loss = capture_edge >= 0 && taken_edge >= 0 && taken_edge <= capture_edge + 3;
      after_request = pwr_req_fall_time > start_time && pwr_req_fall_time < fall_time;
`ifdef XSP_PROBES
      decided = iso_edge >= 0;
      expect_loss = taken_edge <= iso_edge + 2;
      if (iso_edge < 0)
        fail($sformatf("%s: isolation copies %b, never all set", where, probe_copies));
      else if ((certain_loss && !expect_loss) || (after_request && expect_loss))
        fail($sformatf("%s: isolation at clk_core edge %0d disagrees with the pins", where, iso_edge));
`else
      decided = certain_loss || after_request;
      expect_loss = certain_loss;
`endif
      if (decided && loss !== expect_loss) begin
        if (expect_loss)
          fail($sformatf("%s: pwr_ack fell before the request register, but STATUS %h has no PWR_LOST", where,
                         status));
        else
          fail($sformatf("%s: pwr_ack fell after the request register, but STATUS %h has PWR_LOST", where, status));
      end
      if (!decided)
        down_open++;
      if (loss)
        outcome = "PWR_LOST";
      else
        outcome = "no PWR_LOST";
      if (!decided)
        outcome = {outcome, ", either outcome allowed"};
`ifdef XSP_PROBES
      note($sformatf("%s: pwr_ack fell at %0.3f ns, taken %0d edges after isolation rose and %0d after the capture edge, %s",
                     where, fall_time, taken_edge - iso_edge, taken_edge - capture_edge, outcome));
`else
      note($sformatf("%s: pwr_ack fell at %0.3f ns, taken %0d edges after the capture edge, %s", where, fall_time,
                     taken_edge - capture_edge, outcome));
`endif

      // Check the outcome found, so that a wrong one is reported once
      if (loss) begin
        set_sticky(STICKY_PWR_LOST);
        snap_valid_expect = 1'b0;
        flags_free = 1'b1;
        expect_idle(1'b0, {where, ", after the loss"});
        reg_expect(ADDR_FRAME_CYCLES, 32'h0, {where, ", FRAME_CYCLES after the loss"});
        clear_sticky();
      end else begin
        expect_idle(1'b0, {where, ", after the power-down"});
        reg_expect(ADDR_FRAME_CYCLES, held, {where, ", FRAME_CYCLES after the power-down"});
      end
      if (pwr_req !== 1'b0 || pwr_ack !== 1'b0)
        fail($sformatf("%s: slices off with pwr_req %b and pwr_ack %b", where, pwr_req, pwr_ack));

      // Count the fall
      down_falls++;
      if (decided ? expect_loss : loss)
        down_losses++;
      if (errors > errors_before)
        down_failed++;
    endtask

    // Falls from before the write of POWER_DOWN until two have come after pwr_req fell, each from a
    // fresh power-up. Every fall starts at the same phase, so the losses must come first and the
    // normal ends after them, which the pins check without the probes as well.
    task down_loss_sweep();
      logic after_request;
      logic loss;
      int after_count;
      int first_normal;
      int offset;
      after_count = 0;
      first_normal = -1;
      offset = 0;
      while (after_count < 2 && offset < 48) begin
        down_loss_at(offset, after_request, loss);
        if (loss && first_normal >= 0)
          fail($sformatf("power-down with pwr_ack dropped at edge %0d: PWR_LOST after a normal end at edge %0d",
                         offset, first_normal));
        if (!loss && first_normal < 0)
          first_normal = offset;
        if (after_request)
          after_count++;
        offset++;
      end
      if (after_count < 2)
        fail($sformatf("power-down losses: pwr_ack never fell after pwr_req in %0d offsets", offset));
      note($sformatf("power-down losses: %0d falls, %0d losses, %0d decided by the outcome alone, %0d with errors",
                     down_falls, down_losses, down_open, down_failed));
    endtask

    // pwr_ack falls in a sweep, in a dump, in power-up, while idle and inside core resets
    task test_pwr_loss();
      logic [127:0] word;
      longint seen;
      longint since;
      start_watchdog(500);
      bring_up(20, 6);
      load_case("accum");
      apply_config();
      power_up("power-up");
      run_sweep(0, 2, 0, 16, "sweep before the losses");

      // Loss in a sweep
      start_sweep("sweep with a loss");
      beats_done = 1'b0;
      fork
        send_sweep(1, 2, 0);
        begin
          wait_beats(700);
          power_loss();
          set_sticky(STICKY_PWR_LOST);
          snap_valid_expect = 1'b0;
          expect_pwr_req_low(LOSS_REG_CYCLES, "loss in a sweep");
          expect_idle(1'b0, "after a loss in a sweep");
          expect_counters("after a loss in a sweep");
          refused_start("START after a loss");
        end
      join
      expect_idle(1'b0, "beats after a loss");
      clear_sticky();
      power_up("power-up after a loss in a sweep");

      // Loss in a dump, with a snapshot read waiting
      start_sweep("sweep with a loss in its dump");
      beats_done = 1'b0;
      fork
        send_sweep(0, 2, 0);
        poll_during_beats("sweep with a loss in its dump");
      join
      wait_dump(seen, "loss in a dump");
      fork
        read_snapshot_word(1, 200, word, SNAPSHOT_CYCLES);
        begin
          wait (reg_req === 1'b1);
          repeat (120) @(posedge clk_core);
          power_loss();
          set_sticky(STICKY_PWR_LOST);
          snap_valid_expect = 1'b0;
          snap_known = 1'b0;
          since = reg_cycles;
        end
      join
      if (reg_cycles - since > 3 * ACCESS_CYCLES)
        fail($sformatf("waiting read released %0d clk_reg cycles after the loss", reg_cycles - since));
      expect_pwr_req_low(LOSS_REG_CYCLES, "loss in a dump");
      expect_idle(1'b0, "after a loss in a dump");
      expect_counters("after a loss in a dump");

      // Loss in power-up, after pwr_ack rose and before ON
      clear_sticky();
      command(CMD_POWER_UP);
      wait (pwr_ack === 1'b1);
      repeat (random_below(int'(POWER_UP_MIN_CYCLES) - 16)) @(posedge clk_core);
      power_loss();
      set_sticky(STICKY_PWR_LOST);
      expect_pwr_req_low(LOSS_REG_CYCLES, "loss in power-up");
      expect_idle(1'b0, "after a loss in power-up");
      repeat (int'(POWER_UP_MAX_CYCLES)) @(posedge clk_core);
      expect_idle(1'b0, "long after a loss in power-up");

      // Power up again: the next dump must not add the aborted snapshot
      clear_sticky();
      power_up("power-up after a loss in a dump");
      run_sweep(1, 3, 0, 64, "sweep after the losses");

      // Loss with the slices on and idle
      power_loss();
      set_sticky(STICKY_PWR_LOST);
      snap_valid_expect = 1'b0;
      expect_pwr_req_low(LOSS_REG_CYCLES, "loss while idle");
      expect_idle(1'b0, "after a loss while idle");
      expect_counters("after a loss while idle");

      // Losses inside core resets, with the slices on and in power-up
      clear_sticky();
      power_up("power-up before a loss in a minimum core reset");
      loss_in_core_reset(CORE_RESET_CYCLES, 1'b0, "loss in a minimum core reset with the slices on");
      power_up("power-up before a loss in a long core reset");
      loss_in_core_reset(20, 1'b0, "loss in a 20-cycle core reset with the slices on");
      loss_in_core_reset(CORE_RESET_CYCLES, 1'b1, "loss in a minimum core reset in power-up");
      loss_in_core_reset(20, 1'b1, "loss in a 20-cycle core reset in power-up");

      // The slices still work
      apply_config();
      power_up("power-up after the losses in core resets");
      run_sweep(0, 2, 0, 16, "sweep after the losses in core resets");

      // Lose pwr_ack around a power-down, with the slices on and idle
      down_loss_sweep();
    endtask

    // Slice-distinct frames, accumulation and carrier phase
    task test_cases();
      start_watchdog(600);
      bring_up(20, 6);
      load_case("accum");
      apply_config();
      power_up("power-up");
      for (int s = 0; s < case_sweeps; s++)
        run_sweep(s, 2, 0, 32, $sformatf("accum sweep %0d", s));
      load_case("distinct");
      apply_config();
      for (int s = 0; s < case_sweeps; s++)
        run_sweep(s, 3, 0, 64, $sformatf("distinct sweep %0d", s));
      load_case("phase");
      apply_config();
      for (int s = 0; s < case_sweeps; s++)
        run_sweep(s, 4, 0, 32, $sformatf("phase sweep %0d", s));

      // The shortest sweeps of two slices, where frames 0 and 1 alone overwrite the banks
      if (SLICES == 2) begin
        load_case("duo_two_frames");
        apply_config();
        run_sweep(0, 1, 0, SNAP_WORDS, "sweep of 2 frames");
        load_case("duo_six_frames");
        apply_config();
        run_sweep(0, 1, 0, SNAP_WORDS, "sweep of 6 frames");
      end
    endtask

    // Arithmetic of the data path for frames of one constant vector each, where the FFT leaves
    // only bin 0 and every sample's error adds up in it
    function longint rne(input longint value, input int shift);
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

    function longint sat(input longint value, input int bits);
      longint high;
      high = (64'sd1 <<< (bits - 1)) - 1;
      if (value > high)
        return high;
      if (value < -high - 1)
        return -high - 1;
      return value;
    endfunction

    function void cordic(input logic [15:0] in_phase, input logic [15:0] quadrature,
                         output longint magnitude, output longint phase);
      longint x;
      longint y;
      longint z;
      longint x_shifted;
      longint y_shifted;
      longint angle;
      x = 4 * longint'($signed(in_phase));
      y = 4 * longint'($signed(quadrature));
      z = 0;
      if (x < 0) begin
        x = -x;
        y = -y;
        z = 64'sd1 <<< 19;
      end
      for (int i = 0; i < 16; i++) begin
        angle = longint'($floor(1048576.0 * $atan(2.0 ** (-i)) / (2.0 * 3.14159265358979323846) + 0.5));
        x_shifted = x >>> i;
        y_shifted = y >>> i;
        if (y >= 0) begin
          x = x + y_shifted;
          y = y - x_shifted;
          z = z + angle;
        end else begin
          x = x - y_shifted;
          y = y + x_shifted;
          z = z - angle;
        end
      end
      magnitude = x >>> 2;
      phase = ((z & 64'hF_FFFF) >> 4) & 64'hFFFF;
    endfunction

    // Fill the case arrays with a sweep of constant frames and its expected snapshot. Each frame
    // has a random vector of its own, or with one_vector set the first frame's.
    task make_constant_sweep(input int frames, input logic [15:0] window, input int shift,
                             input logic [16:0] a_nom [2], input logic [31:0] phase0 [2],
                             input logic one_vector = 1'b0);
      logic [63:0] beat;
      longint magnitude;
      longint phase;
      longint first_phase [2];
      longint am [2];
      longint pm [2];
      longint value;
      longint product [4];
      longint bank [SLICES][4];
      logic overflow [SLICES];
      logic [63:0] real_sum [4];
      for (int s = 0; s < SLICES; s++)
        overflow[s] = 1'b0;
      for (int f = 0; f < frames; f++) begin
        if (f == 0 || !one_vector)
          beat = {random32(), random32()};
        for (int i = 0; i < 512; i++)
          case_stim[f * 512 + i] = beat;
        for (int r = 0; r < 2; r++) begin
          cordic(beat[32 * r +: 16], beat[32 * r + 16 +: 16], magnitude, phase);
          if (f == 0)
            first_phase[r] = phase;
          am[r] = sat(magnitude - longint'(a_nom[r]), 16);
          value = (phase - ((first_phase[r] + longint'(phase0[r][31:16])) & 64'hFFFF)) & 64'hFFFF;
          pm[r] = value >= 32768 ? value - 65536 : value;
          am[r] = sat(rne(am[r] * longint'(window), 15), 16);
          pm[r] = sat(rne(pm[r] * longint'(window), 15), 16);
        end
        product[0] = am[0] * am[1];
        product[1] = pm[0] * pm[1];
        product[2] = am[0] * pm[1];
        product[3] = pm[0] * am[1];
        for (int p = 0; p < 4; p++) begin
          value = rne(product[p], shift);
          if (sat(value, 32) != value)
            overflow[f % SLICES] = 1'b1;
          value = sat(value, 32);
          if (f >= SLICES) begin
            value = bank[f % SLICES][p] + value;
            if (sat(value, 32) != value)
              overflow[f % SLICES] = 1'b1;
            value = sat(value, 32);
          end
          bank[f % SLICES][p] = value;
        end
      end

      // Bin 0 holds the real sums, everything else is zero
      for (int i = 0; i < SNAP_WORDS; i++)
        case_exp[i] = '0;
      for (int p = 0; p < 4; p++) begin
        real_sum[p] = '0;
        for (int s = 0; s < SLICES; s++)
          real_sum[p] = real_sum[p] + 64'(bank[s][p]);
        case_exp[p * 256] = {64'h0, real_sum[p]};
      end
      case_name = "constant frames";
      case_sweeps = 1;
      case_frames = frames;
      case_accum = 1'b0;
      case_meta[3] = '0;
      for (int s = 0; s < SLICES; s++)
        case_meta[3][s] = overflow[s];
    endtask

    // Constant frames with random vectors, nominal amplitudes, start phases, window and shift.
    // Sweep 4 saturates every bank, sweep 5 accumulates onto it and must keep its flags, and
    // sweep 6 replaces them.
    task test_constant();
      logic [16:0] a_nom [2];
      logic [31:0] phase0 [2];
      logic [15:0] window;
      logic accumulate;
      int shift;
      int mismatches;
      start_watchdog(600);
      bring_up(20, 6);
      power_up("power-up");
      for (int sweep = 0; sweep < 7; sweep++) begin
        window = sweep == 0 ? 16'h7FFF : 16'(32'h2000 + random_below(32'hE000));
        shift = random_below(16);
        accumulate = sweep == 5;
        for (int r = 0; r < 2; r++) begin
          a_nom[r] = 17'(random_below(60000));
          phase0[r] = random32();
        end
        if (sweep == 4) begin
          window = 16'h8000;
          shift = 0;
          a_nom[0] = 17'h1_FFFF;
          a_nom[1] = 17'h1_FFFF;
        end
        for (int j = 0; j < 256; j++)
          reg_write(ADDR_WINDOW + 16'(j), {window, window});
        reg_write(ADDR_A_NOM0, 32'(a_nom[0]));
        reg_write(ADDR_A_NOM1, 32'(a_nom[1]));
        reg_write(ADDR_FREQ0, 32'h0);
        reg_write(ADDR_FREQ1, 32'h0);
        reg_write(ADDR_PHASE0_0, phase0[0]);
        reg_write(ADDR_PHASE0_1, phase0[1]);
        reg_write(ADDR_CONFIG, 32'(shift) | (accumulate ? 32'h100 : 32'h0));
        reg_write(ADDR_FRAMES, 32'd8);
        make_constant_sweep(8, window, shift, a_nom, phase0);
        note($sformatf("constant sweep %0d: window %h, PROD_SHIFT %0d, A_NOM %h %h, overflow %h", sweep, window,
                       shift, a_nom[0], a_nom[1], case_meta[3][SLICES-1:0]));
        run_sweep(0, sweep % 4, 0, 16, $sformatf("constant sweep %0d", sweep));
        mismatches = 0;
        for (int p = 1; p < 4; p++)
          check_bin(p, 0, mismatches, $sformatf("constant sweep %0d bin 0", sweep));
        if (sweep == 4 && flags_expect != 8'((1 << SLICES) - 1))
          fail("constant sweep 4 does not saturate every slice");
      end
      headroom();
    endtask

    // Full-scale constant frames on both sides of the headroom rule. Every windowed AM and PM is
    // -32768, so each product at bin 0 is 2^30, and 2^29 after PROD_SHIFT 1, the product of the
    // rule's row for PROD_SHIFT 2. A bank then holds three frames, so FRAMES of three a slice
    // leaves every bank clear and four a slice saturates all of them.
    task headroom();
      logic [16:0] a_nom [2];
      logic [31:0] phase0 [2];
      logic [127:0] word;
      logic [63:0] expected;
      logic [7:0] flags;
      int frames;
      int mismatches;
      string where;
      a_nom = '{17'h1_FFFF, 17'h1_FFFF};
      phase0 = '{32'h8000_0000, 32'h8000_0000};
      for (int j = 0; j < 256; j++)
        reg_write(ADDR_WINDOW + 16'(j), 32'h8000_8000);
      reg_write(ADDR_A_NOM0, 32'(a_nom[0]));
      reg_write(ADDR_A_NOM1, 32'(a_nom[1]));
      reg_write(ADDR_FREQ0, 32'h0);
      reg_write(ADDR_FREQ1, 32'h0);
      reg_write(ADDR_PHASE0_0, phase0[0]);
      reg_write(ADDR_PHASE0_1, phase0[1]);
      reg_write(ADDR_CONFIG, 32'd1);
      for (int per_slice = 3; per_slice <= 4; per_slice++) begin
        frames = per_slice * SLICES;
        where = $sformatf("headroom: %0d frames, %0d a slice, at PROD_SHIFT 1", frames, per_slice);
        reg_write(ADDR_FRAMES, 32'(frames));
        make_constant_sweep(frames, 16'h8000, 1, a_nom, phase0, 1'b1);

        // The rule, against the bench's own arithmetic
        flags = per_slice < 4 ? 8'h00 : 8'((1 << SLICES) - 1);
        expected = per_slice < 4 ? 64'(frames) << 29 : 64'(SLICES) * 64'h7FFF_FFFF;
        if (case_meta[3][7:0] !== flags || case_exp[0][63:0] !== expected)
          fail($sformatf("%s: the bench expects SNAP_FLAGS %h and %0d at bin 0, the rule %h and %0d", where,
                         case_meta[3][7:0], case_exp[0][63:0], flags, expected));

        // The design: flags, STATUS.OVERFLOW and the sum of every product at bin 0
        run_sweep(0, 1, 0, 16, where);
        reg_expect(ADDR_SNAP_FLAGS, {24'h0, flags}, where);
        expect_status(ST_OVERFLOW | ST_OVERRUN, flags != 0 ? ST_OVERFLOW : 32'h0, where);
        mismatches = 0;
        for (int p = 0; p < 4; p++) begin
          read_snapshot_word(p, 0, word, SNAPSHOT_CYCLES);
          if (word !== {64'h0, expected}) begin
            mismatches++;
            fail($sformatf("%s: product %0d bin 0 real %0d imag %0d, expected %0d and 0", where, p,
                           $signed(word[63:0]), $signed(word[127:64]), expected));
          end
        end
        note($sformatf("%s: SNAP_FLAGS %h, bin 0 of each product %0d, %0d mismatches", where, flags, expected,
                       mismatches));
      end
    endtask

    // Snapshot reads that meet the end of a dump, each just after a register read. A register read
    // must leave no snapshot read behind, so the snapshot word comes back whatever the offset.
    task test_dump_edge();
      logic [31:0] expected;
      logic [31:0] status;
      logic [15:0] addr;
      realtime start_time;
      realtime pair_ns;
      realtime target_ns;
      realtime raised;
      longint seen;
      int bin;
      int waited;
      int cycles;
      start_watchdog(900);
      bring_up(20, 6);
      load_case("phase");
      apply_config();
      reg_write(ADDR_CONFIG, config_expect & ~32'h100);
      power_up("dump edge");
      run_sweep(0, 0, 0, 4, "dump edge first sweep");

      // Pick a word of product 1 that differs from word 0 of AM-AM bin 1, which the address of
      // STATUS would select
      bin = 1;
      while (bin < 255 && snap_model[256 + bin][31:0] == snap_model[1][31:0])
        bin++;
      addr = ADDR_SNAPSHOT + 16'h0400 + 16'(4 * bin);
      expected = snap_model[256 + bin][31:0];

      // Time a STATUS read and a snapshot read back to back while idle
      raised = $realtime;
      read_status(status, "dump edge idle pair");
      reg_expect(addr, expected, "dump edge idle pair");
      pair_ns = host_ack_time - raised;

      // Time a snapshot read that waits for the end of the dump
      start_sweep("dump edge calibration");
      start_time = $realtime;
      send_sweep(0, 0, 0);
      wait_dump(seen, "dump edge calibration");
      reg_expect(addr, expected, "dump edge calibration", SNAPSHOT_CYCLES);
      target_ns = host_ack_time - start_time - pair_ns + 16.0;
      finish_edge_sweep("dump edge calibration");
      note($sformatf("dump edge: pair %0.1f ns, waiting read acknowledged %0.1f ns after START",
                     pair_ns, host_ack_time - start_time));

      // Move the dump's end across the pair one clk_core cycle at a time
      waited = 0;
      for (int delay = 0; delay < 32; delay++) begin
        start_sweep($sformatf("dump edge, beats %0d cycles late", delay));
        start_time = $realtime;
        fork
          begin
            repeat (delay) @(negedge clk_core);
            send_sweep(0, 0, 0);
          end
          begin
            while ($realtime - start_time < target_ns)
              @(negedge clk_reg);
            read_status(status, "dump edge pair");
            reg_expect(addr, expected, $sformatf("snapshot read at the dump's end, beats %0d cycles late", delay),
                       SNAPSHOT_CYCLES);
            if (host_latency > 8)
              waited++;
          end
        join
        finish_edge_sweep($sformatf("dump edge, beats %0d cycles late", delay));
      end
      note($sformatf("dump edge: %0d of 32 snapshot reads waited for the dump", waited));
      if (waited == 0 || waited == 32)
        fail("dump edge: the dump's end never fell between the reads of a pair");

      // Hold reg_req after reg_ack: reg_ack stays high and falls the cycle after reg_req drops
      @(negedge clk_reg);
      bus.reg_we <= 1'b0;
      bus.reg_addr <= ADDR_ID;
      bus.reg_req <= 1'b1;
      cycles = 0;
      while (reg_ack !== 1'b1 && cycles < ACCESS_CYCLES) begin
        @(negedge clk_reg);
        cycles++;
      end
      if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE)
        fail($sformatf("held read of ID: reg_ack %b, reg_rdata %h", reg_ack, reg_rdata));
      repeat (3) begin
        @(negedge clk_reg);
        if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE)
          fail($sformatf("reg_ack %b, reg_rdata %h with reg_req held", reg_ack, reg_rdata));
      end
      bus.reg_req <= 1'b0;
      @(negedge clk_reg);
      if (reg_ack !== 1'b0)
        fail("reg_ack still high a cycle after reg_req was seen low");
      reg_expect(ADDR_SWEEP_COUNT, 32'(sweep_count_expect), "after a held read");
    endtask

    // Wait for SNAP_VALID after a sweep whose dump the host may not have seen
    task finish_edge_sweep(input string where);
      logic [31:0] status;
      longint since;
      since = core_cycles;
      do begin
        read_status(status, where);
        if (core_cycles - since > FRAME_MAX_CYCLES * 4 + DUMP_MAX_CYCLES) begin
          fail($sformatf("%s: no snapshot, STATUS %h", where, status));
          return;
        end
      end while ((status & (ST_STATE | ST_SNAP_VALID)) !== (ST_ON | ST_SNAP_VALID));
      expect_dump(0);
      expect_counters(where);
    endtask

  endclass

  initial begin
    xsp_tests tests;
    real period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    $timeformat(-9, 3, " ns", 14);
    note($sformatf("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period));
    tests = new;
    case (test_name)
      "workload":    tests.test_workload();
      "power_cycle": tests.test_power_cycle();
      "reset_core":  tests.test_reset_core();
      "reset_reg":   tests.test_reset_reg();
      "reset_min":   tests.test_reset_min();
      "protocol":    tests.test_protocol();
      "host":        tests.test_host();
      "saturate":    tests.test_saturate();
      "pwr_loss":    tests.test_pwr_loss();
      "cases":       tests.test_cases();
      "constant":    tests.test_constant();
      "dump_edge":   tests.test_dump_edge();
      "power_on":    tests.test_power_on();
`ifdef XSP_RTL_PROBES
      "frame_loss":  tests.test_frame_loss();
      "clamps":      tests.test_clamps();
`endif
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

`endif
