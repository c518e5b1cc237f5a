// Registers and commands

module xsp_regs
  import xsp_pkg::*;
#(
  parameter int          SLICE_COUNT = SLICES,
  parameter logic [31:0] ID = ID_VALUE
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  input  logic        on,
  input  logic        off,
  input  logic        pwr_busy,
  input  logic        lost,
  input  logic        sweep,
  input  logic        dumping,
  input  logic        dump_start,
  input  logic        dump_done,
  input  logic        dump_accumulated,
  input  logic        proto_error,
  input  logic [16:0] frame_count,
  input  logic [15:0] frame_cycles,
  input  logic [SLICE_COUNT-1:0] slice_overflow,
  input  logic [SLICE_COUNT-1:0] slice_overrun,

  output logic        start,
  output logic        power_up,
  output logic        power_down,
  output logic [16:0] frames,
  output logic [4:0]  prod_shift,
  output logic        snap_accum,
  output logic        snap_valid,
  output logic [16:0] a_nom0,
  output logic [16:0] a_nom1,
  output logic [31:0] freq0,
  output logic [31:0] freq1,
  output logic [31:0] phase0_0,
  output logic [31:0] phase0_1
);

  localparam int SELECT_BITS = $clog2(SLICE_COUNT);

  logic [4:0]  config_shift_q;
  logic        config_accum_q;
  logic        start_refused_q;
  logic        pdown_refused_q;
  logic        proto_err_q;
  logic        pwr_lost_q;
  logic [31:0] sweep_count_q;
  logic [15:0] proto_count_q;
  logic [7:0]  snap_flags_q;
  logic [10:0] status;

  logic        command;
  logic        clear;
  logic        down_taken;
  logic        down_refused;
  logic        start_allowed;
  logic        start_refused;
  logic        frames_valid;

  // Commands in the order CLEAR, POWER_DOWN, POWER_UP, START
  assign command = write & (addr == ADDR_CMD[7:0]);
  assign clear = command & wdata[CMD_CLEAR];
  assign down_taken = command & wdata[CMD_POWER_DOWN] & on & ~lost & ~sweep & ~dumping;
  assign down_refused = command & wdata[CMD_POWER_DOWN] & on & ~lost & (sweep | dumping);
  assign power_down = down_taken;
  assign power_up = command & wdata[CMD_POWER_UP] & off;

  assign frames_valid = (frames[SELECT_BITS-1:0] == SELECT_BITS'(0)) & (frames != 17'd0) & (~frames[16] | (frames[15:0] == 16'd0));
  assign start_allowed = on & ~lost & ~down_taken & ~sweep & ~dumping & frames_valid;
  assign start = command & wdata[CMD_START] & start_allowed;
  assign start_refused = command & wdata[CMD_START] & ~start_allowed;

  // Host settings
  always_ff @(posedge clk) begin
    if (rst) begin
      config_shift_q <= 5'd0;
      config_accum_q <= 1'b0;
      frames <= 17'd4;
      a_nom0 <= 17'd0;
      a_nom1 <= 17'd0;
      freq0 <= 32'd0;
      freq1 <= 32'd0;
      phase0_0 <= 32'd0;
      phase0_1 <= 32'd0;
    end else if (write) begin
      case (addr)
        ADDR_CONFIG[7:0]: begin
          config_shift_q <= wdata[4:0];
          config_accum_q <= wdata[8];
        end
        ADDR_FRAMES[7:0]: frames <= wdata[16:0];
        ADDR_A_NOM0[7:0]: a_nom0 <= wdata[16:0];
        ADDR_A_NOM1[7:0]: a_nom1 <= wdata[16:0];
        ADDR_FREQ0[7:0]: freq0 <= wdata;
        ADDR_FREQ1[7:0]: freq1 <= wdata;
        ADDR_PHASE0_0[7:0]: phase0_0 <= wdata;
        ADDR_PHASE0_1[7:0]: phase0_1 <= wdata;
        default: begin
        end
      endcase
    end
  end

  // Sample CONFIG for the sweep and its dump
  always_ff @(posedge clk) begin
    if (rst) begin
      prod_shift <= 5'd0;
      snap_accum <= 1'b0;
    end else if (start) begin
      prod_shift <= config_shift_q;
      snap_accum <= config_accum_q;
    end
  end

  // Sticky bits, cleared before the events of the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      start_refused_q <= 1'b0;
      pdown_refused_q <= 1'b0;
      proto_err_q <= 1'b0;
      pwr_lost_q <= 1'b0;
    end else begin
      start_refused_q <= (start_refused_q & ~clear) | start_refused;
      pdown_refused_q <= (pdown_refused_q & ~clear) | down_refused;
      proto_err_q <= (proto_err_q & ~clear) | proto_error;
      pwr_lost_q <= (pwr_lost_q & ~clear) | lost;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      proto_count_q <= 16'd0;
    end else if (clear) begin
      proto_count_q <= {15'd0, proto_error};
    end else if (proto_error & ~&proto_count_q) begin
      proto_count_q <= proto_count_q + 16'd1;
    end
  end

  // Snapshot state
  always_ff @(posedge clk) begin
    if (rst) begin
      snap_valid <= 1'b0;
    end else if (lost | dump_start) begin
      snap_valid <= 1'b0;
    end else if (dump_done) begin
      snap_valid <= 1'b1;
    end
  end

  // Latch the slice flags in the full size's layout, absent slices as 0
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_count_q <= 32'd0;
      snap_flags_q <= 8'd0;
    end else if (dump_done) begin
      sweep_count_q <= sweep_count_q + 32'd1;
      if (dump_accumulated) begin
        snap_flags_q <= snap_flags_q | {4'(slice_overrun), 4'(slice_overflow)};
      end else begin
        snap_flags_q <= {4'(slice_overrun), 4'(slice_overflow)};
      end
    end
  end

  // Read back
  assign status[STS_ON] = on;
  assign status[STS_PWR_BUSY] = pwr_busy;
  assign status[STS_SWEEP] = sweep;
  assign status[STS_DUMP] = dumping;
  assign status[STS_SNAP_VALID] = snap_valid;
  assign status[STS_START_REFUSED] = start_refused_q;
  assign status[STS_PDOWN_REFUSED] = pdown_refused_q;
  assign status[STS_PROTO_ERR] = proto_err_q;
  assign status[STS_PWR_LOST] = pwr_lost_q;
  assign status[STS_OVERRUN] = |snap_flags_q[7:4];
  assign status[STS_OVERFLOW] = |snap_flags_q[3:0];

  always_comb begin
    case (addr)
      ADDR_ID[7:0]: rdata = ID;
      ADDR_CONFIG[7:0]: rdata = {23'd0, config_accum_q, 3'd0, config_shift_q};
      ADDR_FRAMES[7:0]: rdata = {15'd0, frames};
      ADDR_STATUS[7:0]: rdata = {21'd0, status};
      ADDR_SWEEP_COUNT[7:0]: rdata = sweep_count_q;
      ADDR_PROTO_COUNT[7:0]: rdata = {16'd0, proto_count_q};
      ADDR_FRAME_COUNT[7:0]: rdata = {15'd0, frame_count};
      ADDR_SNAP_FLAGS[7:0]: rdata = {24'd0, snap_flags_q};
      ADDR_FRAME_CYCLES[7:0]: rdata = {16'd0, frame_cycles};
      ADDR_A_NOM0[7:0]: rdata = {15'd0, a_nom0};
      ADDR_A_NOM1[7:0]: rdata = {15'd0, a_nom1};
      ADDR_FREQ0[7:0]: rdata = freq0;
      ADDR_FREQ1[7:0]: rdata = freq1;
      ADDR_PHASE0_0[7:0]: rdata = phase0_0;
      ADDR_PHASE0_1[7:0]: rdata = phase0_1;
      default: rdata = 32'd0;
    endcase
  end

endmodule
