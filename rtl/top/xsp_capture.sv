// Sample capture

module xsp_capture
  import xsp_pkg::*;
#(
  parameter int SLICE_COUNT = SLICES
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        smp_valid,
  input  logic [63:0] smp_data,

  input  logic        start,
  input  logic [16:0] frames,
  input  logic        abort,

  output logic        proto_error,
  output logic        pipe_enable,

  output logic        sample_valid,
  output logic        sample_receiver,
  output logic        sample_first,
  output logic        sample_last,
  output logic [31:0] sample_data
);

  // The gate must stay open until the last beat has left the CORDIC and
  // conditioning stages, which are 23 deep.
  localparam int DRAIN_CYCLES = 31;

  // Least cycles from one beat to the next
  localparam int BEAT_SPACING = 8 / SLICE_COUNT;

  logic        capture_valid_q;
  logic        previous_valid_q;
  logic [63:0] capture_data_q;

  logic        taking_q;
  logic        first_pending_q;
  logic [8:0]  beat_q;
  logic [16:0] frames_left_q;
  logic        last_frame_q;
  logic [4:0]  drain_q;
  logic        drain_busy_q;

  logic        hold_pending_q;
  logic        hold_first_q;
  logic        hold_last_q;
  logic [31:0] hold_data_q;

  logic        accept;
  logic        frame_end;
  logic        sweep_end;

  // Register the port at the first flop
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid_q <= 1'b0;
      previous_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= smp_valid;
      previous_valid_q <= capture_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    capture_data_q <= smp_data;
  end

  // Classify the beat
  if (BEAT_SPACING > 2) begin : g_spacing
    logic [BEAT_SPACING-3:0] earlier_valid_q;
    logic                    recent;

    // Remember the beats of the cycles before the previous one
    always_ff @(posedge clk) begin
      if (rst) begin
        earlier_valid_q <= '0;
      end else begin
        earlier_valid_q <= (BEAT_SPACING-2)'({earlier_valid_q, previous_valid_q});
      end
    end

    assign recent = previous_valid_q | (|earlier_valid_q);
    assign proto_error = capture_valid_q & recent;
    assign accept = capture_valid_q & ~recent & taking_q;
  end else begin : g_adjacent
    assign proto_error = capture_valid_q & previous_valid_q;
    assign accept = capture_valid_q & ~previous_valid_q & taking_q;
  end

  assign frame_end = &beat_q;
  assign sweep_end = frame_end & last_frame_q;

  // Count the beats of the sweep
  always_ff @(posedge clk) begin
    if (rst | abort) begin
      taking_q <= 1'b0;
      first_pending_q <= 1'b0;
      beat_q <= 9'd0;
      frames_left_q <= 17'd0;
      last_frame_q <= 1'b0;
    end else if (start) begin
      taking_q <= 1'b1;
      first_pending_q <= 1'b1;
      beat_q <= 9'd0;
      frames_left_q <= frames;
      last_frame_q <= (frames == 17'd1);
    end else if (accept) begin
      first_pending_q <= 1'b0;
      beat_q <= beat_q + 9'd1;
      if (frame_end) begin
        frames_left_q <= frames_left_q - 17'd1;
        last_frame_q <= (frames_left_q == 17'd2);
      end
      if (sweep_end) begin
        taking_q <= 1'b0;
      end
    end
  end

  // Hold the pipeline clock for the drain
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_q <= 5'd0;
      drain_busy_q <= 1'b0;
    end else if (taking_q) begin
      drain_q <= 5'(DRAIN_CYCLES);
      drain_busy_q <= 1'b1;
    end else if (drain_busy_q) begin
      drain_q <= drain_q - 5'd1;
      drain_busy_q <= (drain_q != 5'd1);
    end
  end

  assign pipe_enable = rst | taking_q | drain_busy_q;

  // Feed receiver 0 now and receiver 1 in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_pending_q <= 1'b0;
    end else begin
      hold_pending_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      hold_data_q <= capture_data_q[63:32];
      hold_first_q <= first_pending_q;
      hold_last_q <= sweep_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= accept | hold_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      sample_receiver <= 1'b0;
      sample_first <= first_pending_q;
      sample_last <= sweep_end;
      sample_data <= capture_data_q[31:0];
    end else if (hold_pending_q) begin
      sample_receiver <= 1'b1;
      sample_first <= hold_first_q;
      sample_last <= hold_last_q;
      sample_data <= hold_data_q;
    end
  end

endmodule
