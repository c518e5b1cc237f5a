// Frame processing timer

module xsp_frame_timer
  import xsp_pkg::*;
#(
  parameter int SLICE_COUNT = SLICES
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   start,
  input  logic                   loss,

  input  logic [SLICE_COUNT-1:0] frame_end,
  input  logic [SLICE_COUNT-1:0] busy,

  output logic                   slices_idle,
  output logic [15:0]            frame_cycles
);

  // busy arrives one register after the slice pins, so it is trusted once
  // the slice has had SLICE_BUSY_LATENCY cycles to raise it.
  localparam int BUSY_GUARD = SLICE_BUSY_LATENCY + 1;

  logic [SLICE_COUNT-1:0] pending_q;
  logic [15:0]            count_q [SLICE_COUNT];
  logic [SLICE_COUNT-1:0] finish;
  logic [SLICE_COUNT-1:0] record;

  logic [15:0]            candidate_q [SLICE_COUNT];
  logic [15:0]            pair_q [2];
  logic [15:0]            largest_q;

  // A loss clears every register that is read before its next load, so that a
  // count taken from unclamped slice outputs never reaches FRAME_CYCLES. The
  // counts need no clear, because a frame end loads them before finish or
  // record can read them.

  // Count each slice from its last beat to busy low
  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_slice
    assign finish[s] = pending_q[s] & ~busy[s] & (count_q[s] >= 16'(BUSY_GUARD));
    assign record[s] = finish[s] | (pending_q[s] & frame_end[s]);

    always_ff @(posedge clk) begin
      if (rst | start | loss) begin
        pending_q[s] <= 1'b0;
      end else if (frame_end[s]) begin
        pending_q[s] <= 1'b1;
      end else if (finish[s]) begin
        pending_q[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (frame_end[s]) begin
        count_q[s] <= 16'd0;
      end else if (pending_q[s] & ~&count_q[s]) begin
        count_q[s] <= count_q[s] + 16'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst | start | loss) begin
        candidate_q[s] <= 16'd0;
      end else if (record[s]) begin
        candidate_q[s] <= count_q[s];
      end else begin
        candidate_q[s] <= 16'd0;
      end
    end
  end

  assign slices_idle = ~|pending_q;

  // Keep the largest count of the sweep
  if (SLICE_COUNT == 2) begin : g_two_slices
    // Pass each count through the pair stage, so that both sizes take as
    // many cycles to FRAME_CYCLES
    for (genvar s = 0; s < 2; s++) begin : g_pair
      always_ff @(posedge clk) begin
        if (rst | start | loss) begin
          pair_q[s] <= 16'd0;
        end else begin
          pair_q[s] <= candidate_q[s];
        end
      end
    end
  end else begin : g_four_slices
    always_ff @(posedge clk) begin
      if (rst | start | loss) begin
        pair_q[0] <= 16'd0;
        pair_q[1] <= 16'd0;
      end else begin
        pair_q[0] <= (candidate_q[0] > candidate_q[1]) ? candidate_q[0] : candidate_q[1];
        pair_q[1] <= (candidate_q[2] > candidate_q[3]) ? candidate_q[2] : candidate_q[3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start | loss) begin
      largest_q <= 16'd0;
    end else begin
      largest_q <= (pair_q[0] > pair_q[1]) ? pair_q[0] : pair_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start | loss) begin
      frame_cycles <= 16'd0;
    end else if (largest_q > frame_cycles) begin
      frame_cycles <= largest_q;
    end
  end

endmodule
