// Francolin-XSP two-slice top level

module xsp_duo
  import xsp_pkg::*;
(
  input  logic        clk_core,
  input  logic        smp_valid,
  input  logic [63:0] smp_data,

  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        pwr_req,
  input  logic        pwr_ack,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // Two slices, with an identifier of their own
  localparam int          SLICE_COUNT = 2;
  localparam logic [31:0] DUO_ID = 32'h5853_5002;

  logic rst_core;
  logic rst_core_hold;
  logic rst_core_reg;
  logic rst_reg;
  logic rst_reg_core;
  logic port_rst;

  logic        host_request;
  logic        host_write;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  logic        core_done;
  logic [31:0] core_rdata;

  logic        reg_write;
  logic [7:0]  reg_index;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        window_start;
  logic        window_write;
  logic        window_done;
  logic [31:0] window_rdata;
  logic        snap_start;
  logic [1:0]  snap_product;
  logic [7:0]  snap_bin;
  logic [1:0]  snap_word;
  logic        snap_done;
  logic [31:0] snap_rdata;

  logic        start;
  logic        power_up;
  logic        power_down;
  logic [16:0] frames;
  logic [4:0]  prod_shift;
  logic        snap_accum;
  logic        snap_valid;
  logic [16:0] a_nom0;
  logic [16:0] a_nom1;
  logic [31:0] freq0;
  logic [31:0] freq1;
  logic [31:0] phase0_0;
  logic [31:0] phase0_1;

  logic        proto_error;
  logic        pipe_enable;
  logic        pipe_clk;
  logic        sample_valid;
  logic        sample_receiver;
  logic        sample_first;
  logic        sample_last;
  logic [31:0] sample_data;

  logic        ahead_valid;
  logic        ahead_receiver;
  logic        ahead_first;
  logic        polar_valid;
  logic        polar_receiver;
  logic        polar_first;
  logic        polar_last;
  logic [16:0] polar_magnitude;
  logic [15:0] polar_phase;

  logic        window_data_valid;
  logic        window_half;
  logic [31:0] window_read_data;

  logic        beat_valid;
  logic        beat_last;
  logic [63:0] beat_data;

  logic [SLICE_COUNT-1:0] deal_valid;
  logic                   deal_first;
  logic                   deal_ctl_first;
  logic [SLICE_COUNT-1:0] deal_frame_end;
  logic                   sweep;
  logic                   sweep_done;
  logic [16:0]            frame_count;
  logic                   slices_idle;
  logic [15:0]            frame_cycles;

  logic        twiddle_valid;
  logic [7:0]  twiddle_addr;
  logic [31:0] twiddle_data;
  logic        twiddle_done;

  logic        readback_req;
  logic [9:0]  readback_addr;
  logic        dumping;
  logic        dump_done;
  logic        dump_accumulated;

  logic        power_request;
  logic        power_request_synced;
  logic        iso_next;
  logic        test_open;
  logic [1:0]  clamp_enable;
  logic        slice_clock_enable;
  logic        slice_reset;
  logic        twiddle_enable;
  logic        on;
  logic        off;
  logic        pwr_busy;
  logic        lost;

  logic [63:0]            readback_data [SLICE_COUNT];
  logic [SLICE_COUNT-1:0] slice_busy;
  logic [SLICE_COUNT-1:0] slice_overrun;
  logic [SLICE_COUNT-1:0] slice_overflow;
  logic [SLICE_COUNT-1:0] slice_clk;

  logic        slice0_rst;
  logic        slice0_in_valid;
  logic        slice0_in_first;
  logic [63:0] slice0_in_data;
  logic        slice0_tw_valid;
  logic [7:0]  slice0_tw_addr;
  logic [31:0] slice0_tw_data;
  logic        slice0_ctl_first;
  logic [4:0]  slice0_ctl_shift;
  logic        slice0_ctl_rb_req;
  logic [9:0]  slice0_ctl_rb_addr;
  logic        slice0_rb_valid;
  logic [63:0] slice0_rb_data;
  logic        slice0_sts_busy;
  logic        slice0_sts_overrun;
  logic        slice0_sts_overflow;
  logic [3:0]  slice0_scan_out;
  logic        slice0_rb_valid_clamped;
  logic [63:0] slice0_rb_data_clamped;
  logic        slice0_sts_busy_clamped;
  logic        slice0_sts_overrun_clamped;
  logic        slice0_sts_overflow_clamped;
  logic [3:0]  slice0_scan_out_clamped;

  logic        slice1_rst;
  logic        slice1_in_valid;
  logic        slice1_in_first;
  logic [63:0] slice1_in_data;
  logic        slice1_tw_valid;
  logic [7:0]  slice1_tw_addr;
  logic [31:0] slice1_tw_data;
  logic        slice1_ctl_first;
  logic [4:0]  slice1_ctl_shift;
  logic        slice1_ctl_rb_req;
  logic [9:0]  slice1_ctl_rb_addr;
  logic        slice1_rb_valid;
  logic [63:0] slice1_rb_data;
  logic        slice1_sts_busy;
  logic        slice1_sts_overrun;
  logic        slice1_sts_overflow;
  logic [3:0]  slice1_scan_out;
  logic        slice1_rb_valid_clamped;
  logic [63:0] slice1_rb_data_clamped;
  logic        slice1_sts_busy_clamped;
  logic        slice1_sts_overrun_clamped;
  logic        slice1_sts_overflow_clamped;
  logic [3:0]  slice1_scan_out_clamped;

  // Resets, each released in its own domain
  xsp_reset_sync #(
    .HOLD(1'b1)
  ) u_rst_core_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out(rst_core),
    .rst_hold(rst_core_hold)
  );

  xsp_reset_sync u_rst_reg_sync (
    .clk(clk_reg),
    .rst_in_n(rst_reg_n),
    .test_mode(test_mode),
    .rst_out(rst_reg),
    .rst_hold()
  );

  // Hold back reg_ack while the core is in reset
  xsp_reset_sync u_rst_core_reg_sync (
    .clk(clk_reg),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out(rst_core_reg),
    .rst_hold()
  );

  // Clear the core half of the register port with the host half
  xsp_reset_sync u_rst_reg_core_sync (
    .clk(clk_core),
    .rst_in_n(rst_reg_n),
    .test_mode(test_mode),
    .rst_out(rst_reg_core),
    .rst_hold()
  );

  assign port_rst = rst_core | rst_reg_core;

  // Register port
  xsp_reg_host u_reg_host (
    .clk(clk_reg),
    .rst(rst_reg),
    .core_reset(rst_core_reg),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(host_request),
    .request_write(host_write),
    .request_addr(host_addr),
    .request_wdata(host_wdata),
    .core_done(core_done),
    .core_rdata(core_rdata)
  );

  xsp_reg_core u_reg_core (
    .clk(clk_core),
    .rst(port_rst),
    .host_request(host_request),
    .host_write(host_write),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .core_done(core_done),
    .core_rdata(core_rdata),
    .reg_write(reg_write),
    .reg_addr(reg_index),
    .reg_wdata(reg_write_data),
    .reg_rdata(reg_read_data),
    .window_start(window_start),
    .window_write(window_write),
    .window_done(window_done),
    .window_rdata(window_rdata),
    .snap_start(snap_start),
    .snap_product(snap_product),
    .snap_bin(snap_bin),
    .snap_word(snap_word),
    .snap_done(snap_done),
    .snap_rdata(snap_rdata)
  );

  // Registers and commands
  xsp_regs #(
    .SLICE_COUNT(SLICE_COUNT),
    .ID(DUO_ID)
  ) u_regs (
    .clk(clk_core),
    .rst(rst_core),
    .write(reg_write),
    .addr(reg_index),
    .wdata(reg_write_data),
    .rdata(reg_read_data),
    .on(on),
    .off(off),
    .pwr_busy(pwr_busy),
    .lost(lost),
    .sweep(sweep),
    .dumping(dumping),
    .dump_start(sweep_done),
    .dump_done(dump_done),
    .dump_accumulated(dump_accumulated),
    .proto_error(proto_error),
    .frame_count(frame_count),
    .frame_cycles(frame_cycles),
    .slice_overflow(slice_overflow),
    .slice_overrun(slice_overrun),
    .start(start),
    .power_up(power_up),
    .power_down(power_down),
    .frames(frames),
    .prod_shift(prod_shift),
    .snap_accum(snap_accum),
    .snap_valid(snap_valid),
    .a_nom0(a_nom0),
    .a_nom1(a_nom1),
    .freq0(freq0),
    .freq1(freq1),
    .phase0_0(phase0_0),
    .phase0_1(phase0_1)
  );

  // Sample capture
  xsp_capture #(
    .SLICE_COUNT(SLICE_COUNT)
  ) u_capture (
    .clk(clk_core),
    .rst(rst_core),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .start(start),
    .frames(frames),
    .abort(lost),
    .proto_error(proto_error),
    .pipe_enable(pipe_enable),
    .sample_valid(sample_valid),
    .sample_receiver(sample_receiver),
    .sample_first(sample_first),
    .sample_last(sample_last),
    .sample_data(sample_data)
  );

  // CORDIC and conditioning clock
  xsp_clock_gate u_pipe_cg (
    .clk(clk_core),
    .enable(pipe_enable),
    .test_enable(scan_en),
    .gclk(pipe_clk)
  );

  xsp_cordic u_cordic (
    .clk(pipe_clk),
    .rst(rst_core),
    .in_valid(sample_valid),
    .in_receiver(sample_receiver),
    .in_first(sample_first),
    .in_last(sample_last),
    .in_data(sample_data),
    .ahead_valid(ahead_valid),
    .ahead_receiver(ahead_receiver),
    .ahead_first(ahead_first),
    .out_valid(polar_valid),
    .out_receiver(polar_receiver),
    .out_first(polar_first),
    .out_last(polar_last),
    .out_magnitude(polar_magnitude),
    .out_phase(polar_phase)
  );

  // Window table, one read a beat
  xsp_window_port u_window_port (
    .clk(clk_core),
    .rst(rst_core),
    .dp_read(ahead_valid & ~ahead_receiver),
    .dp_first(ahead_first),
    .dp_data_valid(window_data_valid),
    .dp_half(window_half),
    .read_data(window_read_data),
    .host_start(window_start),
    .host_cancel(port_rst),
    .host_write(window_write),
    .host_addr(reg_index),
    .host_wdata(reg_write_data),
    .host_done(window_done),
    .host_rdata(window_rdata)
  );

  xsp_condition u_condition (
    .clk(pipe_clk),
    .rst(rst_core),
    .in_valid(polar_valid),
    .in_receiver(polar_receiver),
    .in_first(polar_first),
    .in_last(polar_last),
    .in_magnitude(polar_magnitude),
    .in_phase(polar_phase),
    .a_nom0(a_nom0),
    .a_nom1(a_nom1),
    .freq0(freq0),
    .freq1(freq1),
    .phase0_0(phase0_0),
    .phase0_1(phase0_1),
    .window_valid(window_data_valid),
    .window_half(window_half),
    .window_data(window_read_data),
    .beat_valid(beat_valid),
    .beat_last(beat_last),
    .beat_data(beat_data)
  );

  // Frame dealer
  xsp_dealer #(
    .SLICE_COUNT(SLICE_COUNT)
  ) u_dealer (
    .clk(clk_core),
    .rst(rst_core),
    .start(start),
    .abort(lost),
    .slices_idle(slices_idle),
    .beat_valid(beat_valid),
    .beat_last(beat_last),
    .deal_valid(deal_valid),
    .deal_first(deal_first),
    .deal_ctl_first(deal_ctl_first),
    .deal_frame_end(deal_frame_end),
    .sweep(sweep),
    .sweep_done(sweep_done),
    .frame_count(frame_count)
  );

  xsp_frame_timer #(
    .SLICE_COUNT(SLICE_COUNT)
  ) u_frame_timer (
    .clk(clk_core),
    .rst(rst_core),
    .start(start),
    .loss(lost),
    .frame_end(deal_frame_end),
    .busy(slice_busy),
    .slices_idle(slices_idle),
    .frame_cycles(frame_cycles)
  );

  // Twiddles after every slice reset
  xsp_twiddle_loader u_twiddle_loader (
    .clk(clk_core),
    .rst(rst_core),
    .enable(twiddle_enable),
    .tw_valid(twiddle_valid),
    .tw_addr(twiddle_addr),
    .tw_data(twiddle_data),
    .done(twiddle_done)
  );

  // Dump into the snapshot
  xsp_dump #(
    .SLICE_COUNT(SLICE_COUNT)
  ) u_dump (
    .clk(clk_core),
    .rst(rst_core),
    .start(sweep_done),
    .abort(lost),
    .accumulate_enable(snap_accum & snap_valid),
    .rb_req(readback_req),
    .rb_addr(readback_addr),
    .rb_data(readback_data),
    .dumping(dumping),
    .done(dump_done),
    .accumulated(dump_accumulated),
    .host_start(snap_start),
    .host_cancel(port_rst),
    .host_product(snap_product),
    .host_bin(snap_bin),
    .host_word(snap_word),
    .host_done(snap_done),
    .host_rdata(snap_rdata)
  );

  // Power sequencer
  xsp_power_seq u_power (
    .clk(clk_core),
    .rst(rst_core),
    .rst_hold(rst_core_hold),
    .pwr_ack(pwr_ack),
    .request(power_request),
    .power_up(power_up),
    .power_down(power_down),
    .twiddle_done(twiddle_done),
    .iso_next(iso_next),
    .slice_clock_enable(slice_clock_enable),
    .slice_reset(slice_reset),
    .twiddle_enable(twiddle_enable),
    .on(on),
    .off(off),
    .busy(pwr_busy),
    .lost(lost)
  );

  // The request leaves from the last stage of a synchronizer in clk_reg
  // that no reset touches. Test mode holds it high so that scan shift
  // never reaches the power controller.
  xsp_sync u_pwr_req_sync (
    .clk(clk_reg),
    .d(power_request),
    .q(power_request_synced)
  );

  assign pwr_req = power_request_synced | test_mode;

  // Isolation opens in scan shift only while VDD_SW is up, so that the slice
  // chains pass and a capture still sees the clamps follow the copies
  assign test_open = test_mode & scan_en & pwr_ack;

  // Slice 0
  xsp_slice_port u_port0 (
    .clk(clk_core),
    .rst(rst_core),
    .deal_valid(deal_valid[0]),
    .deal_first(deal_first),
    .deal_ctl_first(deal_ctl_first),
    .deal_data(beat_data),
    .twiddle_valid(twiddle_valid),
    .twiddle_addr(twiddle_addr),
    .twiddle_data(twiddle_data),
    .shift(prod_shift),
    .readback_req(readback_req),
    .readback_addr(readback_addr),
    .reset_request(slice_reset),
    .slice_rst(slice0_rst),
    .in_valid(slice0_in_valid),
    .in_first(slice0_in_first),
    .in_data(slice0_in_data),
    .tw_valid(slice0_tw_valid),
    .tw_addr(slice0_tw_addr),
    .tw_data(slice0_tw_data),
    .ctl_first(slice0_ctl_first),
    .ctl_shift(slice0_ctl_shift),
    .ctl_rb_req(slice0_ctl_rb_req),
    .ctl_rb_addr(slice0_ctl_rb_addr),
    .rb_valid(slice0_rb_valid_clamped),
    .rb_data(slice0_rb_data_clamped),
    .sts_busy(slice0_sts_busy_clamped),
    .sts_overrun(slice0_sts_overrun_clamped),
    .sts_overflow(slice0_sts_overflow_clamped),
    .readback_data(readback_data[0]),
    .busy(slice_busy[0]),
    .overrun(slice_overrun[0]),
    .overflow(slice_overflow[0])
  );

  xsp_clock_gate u_slice_cg0 (
    .clk(clk_core),
    .enable(slice_clock_enable),
    .test_enable(scan_en),
    .gclk(slice_clk[0])
  );

  xsp_slice u_slice0 (
    .clk_core(slice_clk[0]),
    .slice_rst(slice0_rst),
    .in_valid(slice0_in_valid),
    .in_first(slice0_in_first),
    .in_data(slice0_in_data),
    .tw_valid(slice0_tw_valid),
    .tw_addr(slice0_tw_addr),
    .tw_data(slice0_tw_data),
    .ctl_first(slice0_ctl_first),
    .ctl_shift(slice0_ctl_shift),
    .ctl_rb_req(slice0_ctl_rb_req),
    .ctl_rb_addr(slice0_ctl_rb_addr),
    .rb_valid(slice0_rb_valid),
    .rb_data(slice0_rb_data),
    .sts_busy(slice0_sts_busy),
    .sts_overrun(slice0_sts_overrun),
    .sts_overflow(slice0_sts_overflow),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(slice0_scan_out)
  );

  xsp_iso_copy u_iso0 (
    .clk(clk_core),
    .iso_next(iso_next),
    .test_open(test_open),
    .test_mode(test_mode),
    .pwr_ack(pwr_ack),
    .enable(clamp_enable[0])
  );

  xsp_clamp u_clamp0 (
    .enable(clamp_enable[0]),
    .rb_valid(slice0_rb_valid),
    .rb_data(slice0_rb_data),
    .sts_busy(slice0_sts_busy),
    .sts_overrun(slice0_sts_overrun),
    .sts_overflow(slice0_sts_overflow),
    .scan_out(slice0_scan_out),
    .rb_valid_clamped(slice0_rb_valid_clamped),
    .rb_data_clamped(slice0_rb_data_clamped),
    .sts_busy_clamped(slice0_sts_busy_clamped),
    .sts_overrun_clamped(slice0_sts_overrun_clamped),
    .sts_overflow_clamped(slice0_sts_overflow_clamped),
    .scan_out_clamped(slice0_scan_out_clamped)
  );

  // Slice 1
  xsp_slice_port u_port1 (
    .clk(clk_core),
    .rst(rst_core),
    .deal_valid(deal_valid[1]),
    .deal_first(deal_first),
    .deal_ctl_first(deal_ctl_first),
    .deal_data(beat_data),
    .twiddle_valid(twiddle_valid),
    .twiddle_addr(twiddle_addr),
    .twiddle_data(twiddle_data),
    .shift(prod_shift),
    .readback_req(readback_req),
    .readback_addr(readback_addr),
    .reset_request(slice_reset),
    .slice_rst(slice1_rst),
    .in_valid(slice1_in_valid),
    .in_first(slice1_in_first),
    .in_data(slice1_in_data),
    .tw_valid(slice1_tw_valid),
    .tw_addr(slice1_tw_addr),
    .tw_data(slice1_tw_data),
    .ctl_first(slice1_ctl_first),
    .ctl_shift(slice1_ctl_shift),
    .ctl_rb_req(slice1_ctl_rb_req),
    .ctl_rb_addr(slice1_ctl_rb_addr),
    .rb_valid(slice1_rb_valid_clamped),
    .rb_data(slice1_rb_data_clamped),
    .sts_busy(slice1_sts_busy_clamped),
    .sts_overrun(slice1_sts_overrun_clamped),
    .sts_overflow(slice1_sts_overflow_clamped),
    .readback_data(readback_data[1]),
    .busy(slice_busy[1]),
    .overrun(slice_overrun[1]),
    .overflow(slice_overflow[1])
  );

  xsp_clock_gate u_slice_cg1 (
    .clk(clk_core),
    .enable(slice_clock_enable),
    .test_enable(scan_en),
    .gclk(slice_clk[1])
  );

  xsp_slice u_slice1 (
    .clk_core(slice_clk[1]),
    .slice_rst(slice1_rst),
    .in_valid(slice1_in_valid),
    .in_first(slice1_in_first),
    .in_data(slice1_in_data),
    .tw_valid(slice1_tw_valid),
    .tw_addr(slice1_tw_addr),
    .tw_data(slice1_tw_data),
    .ctl_first(slice1_ctl_first),
    .ctl_shift(slice1_ctl_shift),
    .ctl_rb_req(slice1_ctl_rb_req),
    .ctl_rb_addr(slice1_ctl_rb_addr),
    .rb_valid(slice1_rb_valid),
    .rb_data(slice1_rb_data),
    .sts_busy(slice1_sts_busy),
    .sts_overrun(slice1_sts_overrun),
    .sts_overflow(slice1_sts_overflow),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(slice1_scan_out)
  );

  xsp_iso_copy u_iso1 (
    .clk(clk_core),
    .iso_next(iso_next),
    .test_open(test_open),
    .test_mode(test_mode),
    .pwr_ack(pwr_ack),
    .enable(clamp_enable[1])
  );

  xsp_clamp u_clamp1 (
    .enable(clamp_enable[1]),
    .rb_valid(slice1_rb_valid),
    .rb_data(slice1_rb_data),
    .sts_busy(slice1_sts_busy),
    .sts_overrun(slice1_sts_overrun),
    .sts_overflow(slice1_sts_overflow),
    .scan_out(slice1_scan_out),
    .rb_valid_clamped(slice1_rb_valid_clamped),
    .rb_data_clamped(slice1_rb_data_clamped),
    .sts_busy_clamped(slice1_sts_busy_clamped),
    .sts_overrun_clamped(slice1_sts_overrun_clamped),
    .sts_overflow_clamped(slice1_sts_overflow_clamped),
    .scan_out_clamped(slice1_scan_out_clamped)
  );

  // Top chains are stitched after placement
  assign scan_out = {4'b0000, slice1_scan_out_clamped, slice0_scan_out_clamped};

endmodule
