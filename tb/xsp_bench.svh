// Francolin-XSP bench drivers and checks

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
  localparam logic [31:0] ID_VALUE          = 32'h5853_5001;

  // Writable bits
  localparam logic [31:0] CONFIG_MASK = 32'h0000_011F;
  localparam logic [31:0] FRAMES_MASK = 32'h0001_FFFF;
  localparam logic [31:0] A_NOM_MASK  = 32'h0001_FFFF;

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
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  xsp_top dut (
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
  logic [31:0]  frames_expect = 32'd4;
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

  // Sweep timing as seen by polling
  longint dump_seen_cycle = 0;
  longint done_cycle = 0;

  // Register port monitor: sampled at the falling edge, so each sample holds the request that the
  // block saw at the rising edge before it and the acknowledge that it drove there
  logic        reg_reset_at_edge = 1'b0;
  logic        core_reset_at_edge = 1'b0;
  int          reg_reset_edges = 0;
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
  end

  always @(negedge clk_reg) begin
    // A reset present from time 0 has no falling edge, so it may take a second clock edge to act
    if (port_checks && reg_reset_at_edge) begin
      if (reg_ack !== 1'b0 && reg_reset_edges > 1)
        fail($sformatf("reg_ack %b after two edges in rst_reg_n", reg_ack));
    end else if (port_checks && mon_reg_valid) begin
      if (mon_ack === 1'b0 && reg_ack === 1'b1 && reg_req !== 1'b1)
        fail("reg_ack rose without reg_req");
      if (mon_ack === 1'b0 && reg_ack === 1'b1 && core_reset_at_edge)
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
      if ($isunknown(slice_unclamped ? scan_out[19:16] : scan_out))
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
      if (mon_pwr_req === 1'b1 && pwr_req === 1'b0 && pwr_ack !== 1'b1 && !pwr_loss_wait)
        fail("pwr_req fell before pwr_ack rose");
    end
    if (!pwr_req_known && reg_cycles >= 2 && !$isunknown(pwr_req)) begin
      pwr_req_known <= 1'b1;
      pwr_req_first <= pwr_req;
    end
    mon_pwr_req <= pwr_req;
  end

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
  wire [3:0]   probe_copies = {dut.u_iso3.iso_q, dut.u_iso2.iso_q, dut.u_iso1.iso_q, dut.u_iso0.iso_q};
  wire [287:0] probe_clamp_a = {dut.u_clamp3.slice_side, dut.u_clamp2.slice_side, dut.u_clamp1.slice_side,
                                dut.u_clamp0.slice_side};
  wire [287:0] probe_clamp_y = {dut.u_clamp3.top_side, dut.u_clamp2.top_side, dut.u_clamp1.top_side,
                                dut.u_clamp0.top_side};
  wire [3:0]   probe_pending = dut.u_frame_timer.pending_q;
  wire [111:0] probe_pipeline = {dut.u_frame_timer.candidate_q[3], dut.u_frame_timer.candidate_q[2],
                                 dut.u_frame_timer.candidate_q[1], dut.u_frame_timer.candidate_q[0],
                                 dut.u_frame_timer.pair_q[1], dut.u_frame_timer.pair_q[0],
                                 dut.u_frame_timer.largest_q};
  wire [15:0]  probe_frame_cycles = dut.u_frame_timer.frame_cycles;
  wire         probe_sweep = dut.u_dealer.sweep;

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
  // Edge at which each slice's busy pin last fell
  wire    [3:0] slice_busy_pins = {dut.u_slice3.sts_busy, dut.u_slice2.sts_busy, dut.u_slice1.sts_busy,
                                   dut.u_slice0.sts_busy};
  logic   [3:0] slice_busy_last = '0;
  longint       busy_fall_edge [4] = '{default: -1};

  always @(negedge clk_core) begin
    for (int s = 0; s < 4; s++)
      if (slice_busy_last[s] === 1'b1 && slice_busy_pins[s] === 1'b0)
        busy_fall_edge[s] = core_cycles;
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
      if (loss_act_edge < 0 && probe_copies === 4'hF) begin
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
  logic         clamp_checks = 1'b0;
  longint       clamp_counts [4][8];
  logic [287:0] clamp_passed_one = '0;
  logic [287:0] clamp_passed_zero = '0;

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
      for (int n = 0; n < 4; n++) begin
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

    task load_case(input string name);
      string prefix;
      prefix = {"tests/cases/", name};
      for (int i = 0; i < META_WORDS; i++)
        case_meta[i] = '0;
      for (int i = 0; i < CFG_WORDS; i++)
        case_cfg[i] = '0;
      for (int i = 0; i < STIM_WORDS; i++)
        case_stim[i] = '0;
      for (int i = 0; i < EXP_WORDS; i++)
        case_exp[i] = '0;
      $readmemh({prefix, ".meta.hex"}, case_meta);
      $readmemh({prefix, ".cfg.hex"}, case_cfg);
      $readmemh({prefix, ".stim.hex"}, case_stim);
      $readmemh({prefix, ".exp.hex"}, case_exp);
      case_name = name;
      case_sweeps = int'(case_meta[0]);
      case_frames = int'(case_meta[1]);
      case_accum = case_meta[2][0];
      case_cfg_count = 0;
      while (case_cfg_count < CFG_WORDS && case_cfg[case_cfg_count] !== CFG_END)
        case_cfg_count++;
      if (case_sweeps < 1 || case_sweeps > EXP_WORDS / SNAP_WORDS || case_frames < 4 || case_frames % 4 != 0
          || case_sweeps * case_frames * 512 > STIM_WORDS || case_cfg_count == CFG_WORDS) begin
        fail($sformatf("case %s: missing or malformed files (%0d sweeps of %0d frames, %0d writes)",
                       name, case_sweeps, case_frames, case_cfg_count));
        finish_run();
      end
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
      frames_expect = 32'd4;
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

    task send_beats(input int first, input int count, input int gap_max, input int inject_per_1024);
      int extra;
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
            @(negedge clk_core);
            bus.smp_data <= {random32(), random32()};
            count_protocol_error();
          end
        end
        @(negedge clk_core);
        bus.smp_valid <= 1'b0;
        bus.smp_data <= {random32(), random32()};
        if (gap_max > 0)
          repeat (random_below(gap_max + 1)) @(negedge clk_core);
      end
      beats_done = 1'b1;
      sticky_free[STICKY_PROTO_ERR] = 1'b0;
    endtask

    // Beats in cycles where no sweep takes them, with idle cycles between
    task send_idle_beats(input int count);
      for (int i = 0; i < count; i++) begin
        @(negedge clk_core);
        bus.smp_valid <= 1'b1;
        bus.smp_data <= {random32(), random32()};
        @(negedge clk_core);
        bus.smp_valid <= 1'b0;
        repeat (random_below(3)) @(negedge clk_core);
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
      reg_expect(ADDR_FRAMES, 32'd4, where);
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
    task check_write_through_core_reset(input logic [31:0] written, input string where, output int outcome);
      logic [31:0] data;
      logic [31:0] value;
      realtime acked;
      value = written & CONFIG_MASK;
      acked = host_ack_time - 2.0;
      reg_read(ADDR_CONFIG, data);
      if (acked < core_reset_start) begin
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

    // Loss in the sixth frame: slice 0 is busy with frame 4 and FRAME_CYCLES holds frames 0 to 3
    task loss_in_sixth_frame(input logic miss, input string where);
      logic [31:0] held;
      longint last;
      start_sweep(where);
      reg_expect(ADDR_FRAME_CYCLES, 32'h0, {where, ", FRAME_CYCLES after START"});
      for (int s = 0; s < 4; s++)
        busy_fall_edge[s] = -1;
      for (int f = 0; f < 4; f++)
        send_frame(f, last);

      // Wait for frame 3's slice, then send frame 4 and half of frame 5
      while (busy_fall_edge[3] < 0 && core_cycles - last < FRAME_MAX_CYCLES)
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

    // Loss placed offset clk_core edges after the edge at which slice 3's busy pin falls at the end
    // of frame 3, from the delay between a frame's last beat and that fall in frames 0 to 2. Each
    // offset puts the count on its way to FRAME_CYCLES in another register at the loss's edge.
    task loss_at_busy_fall(input int offset, input logic miss, input string where);
      logic [31:0] held;
      longint last [4];
      longint delay [3];
      longint target;
      start_sweep(where);
      reg_expect(ADDR_FRAME_CYCLES, 32'h0, {where, ", FRAME_CYCLES after START"});
      for (int s = 0; s < 4; s++)
        busy_fall_edge[s] = -1;
      for (int f = 0; f < 4; f++)
        send_frame(f, last[f]);
      while (busy_fall_edge[2] < 0 && core_cycles - last[2] < FRAME_MAX_CYCLES)
        @(negedge clk_core);
      for (int f = 0; f < 3; f++)
        delay[f] = busy_fall_edge[f] < 0 ? -1 : busy_fall_edge[f] - last[f];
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
      if (busy_fall_edge[3] >= 0 && busy_fall_edge[3] != last[3] + delay[0])
        fail($sformatf("%s: busy fell at clk_core edge %0d, not at %0d as placed", where, busy_fall_edge[3],
                       last[3] + delay[0]));
      else if (busy_fall_edge[3] < 0 && !loss_hides_slices)
        fail($sformatf("%s: busy of slice 3 never fell", where));
      else if (busy_fall_edge[3] < 0)
        note($sformatf("%s: the busy fall of slice 3 is hidden by the unknown slice outputs", where));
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
