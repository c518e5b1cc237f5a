// Frame dealer

module xsp_dealer
  import xsp_pkg::*;
#(
  parameter int SLICE_COUNT = SLICES
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        abort,
  input  logic        slices_idle,

  input  logic        beat_valid,
  input  logic        beat_last,

  output logic [SLICE_COUNT-1:0] deal_valid,
  output logic                   deal_first,
  output logic                   deal_ctl_first,
  output logic [SLICE_COUNT-1:0] deal_frame_end,

  output logic        sweep,
  output logic        sweep_done,
  output logic [16:0] frame_count
);

  localparam int SELECT_BITS = $clog2(SLICE_COUNT);

  logic       dealing_q;
  logic       last_dealt_q;
  logic [8:0] beat_q;
  logic       first_beat_q;
  logic       last_beat_q;
  logic       deal;
  logic       frame_end;

  assign deal = beat_valid & dealing_q;
  assign frame_end = last_beat_q;

  // Frame f goes to slice f mod SLICE_COUNT
  always_comb begin
    for (int s = 0; s < SLICE_COUNT; s++) begin
      deal_valid[s] = deal & (frame_count[SELECT_BITS-1:0] == SELECT_BITS'(s));
      deal_frame_end[s] = deal & frame_end & (frame_count[SELECT_BITS-1:0] == SELECT_BITS'(s));
    end
  end

  assign deal_first = first_beat_q;

  // Each slice's first frame of the sweep overwrites its banks
  assign deal_ctl_first = (frame_count[16:SELECT_BITS] == (17-SELECT_BITS)'(0));

  // Count beats and whole frames, with the first and last beat flagged ahead
  always_ff @(posedge clk) begin
    if (rst | start) begin
      beat_q <= 9'd0;
      first_beat_q <= 1'b1;
      last_beat_q <= 1'b0;
      frame_count <= 17'd0;
    end else if (deal) begin
      beat_q <= beat_q + 9'd1;
      first_beat_q <= frame_end;
      last_beat_q <= (beat_q == 9'd510);
      if (frame_end) begin
        frame_count <= frame_count + 17'd1;
      end
    end
  end

  // The sweep ends when its last beat is dealt and every slice is idle
  assign sweep_done = sweep & last_dealt_q & slices_idle;

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      dealing_q <= 1'b0;
      last_dealt_q <= 1'b0;
      sweep <= 1'b0;
    end else if (start) begin
      dealing_q <= 1'b1;
      last_dealt_q <= 1'b0;
      sweep <= 1'b1;
    end else begin
      if (deal & beat_last) begin
        dealing_q <= 1'b0;
        last_dealt_q <= 1'b1;
      end
      if (sweep_done) begin
        sweep <= 1'b0;
        last_dealt_q <= 1'b0;
      end
    end
  end

endmodule
