// Slice power sequencer

module xsp_power_seq
  import xsp_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_hold,

  input  logic pwr_ack,
  output logic request,

  input  logic power_up,
  input  logic power_down,
  input  logic twiddle_done,

  output logic iso_next,
  output logic slice_clock_enable,
  output logic slice_reset,
  output logic twiddle_enable,

  output logic on,
  output logic off,
  output logic busy,
  output logic lost
);

  // The request must have left the pwr_req synchronizer in clk_reg before
  // it is raised again, which takes at most three clk_reg cycles.
  localparam int SETTLE_CYCLES = 31;

  typedef enum logic [2:0] {
    OFF,
    RELEASE_WAIT,
    REQUEST,
    SLICE_RESET,
    TWIDDLE_LOAD,
    SLICES_ON,
    DOWN_STOP,
    DOWN_RELEASE
  } state_t;

  state_t      state_q;
  logic        iso_q;
  logic        iso_d;
  logic        clock_enable_q;
  logic        slice_reset_q;
  logic        request_q;
  logic [4:0]  count_q;

  logic        ack_seen;
  logic        want;
  logic        powered;
  logic        released;

  // Acknowledge into clk_core
  xsp_sync u_ack_sync (
    .clk(clk),
    .d(pwr_ack),
    .q(ack_seen)
  );

  // Ignore the state while it is reset, since at power-on it holds any value
  assign want = ~rst & ((state_q == REQUEST) | (state_q == SLICE_RESET) | (state_q == TWIDDLE_LOAD) |
                        (state_q == SLICES_ON) | (state_q == DOWN_STOP));

  // Powered from the acknowledge of a power-up until the request register
  // falls, which at a power-down is at the first edge in DOWN_RELEASE
  assign powered = (state_q == SLICE_RESET) | (state_q == TWIDDLE_LOAD) | (state_q == SLICES_ON) |
                   (state_q == DOWN_STOP) | ((state_q == DOWN_RELEASE) & request_q);
  assign lost = ~rst & powered & ~ack_seen;
  assign released = ~request_q & ~ack_seen;

  // Request register, cleared by no reset. It holds its value while the
  // core reset is asserted, because the acknowledge synchronizer is not reset
  // either and comes up with any value at power-on. The register then acts
  // only on an acknowledge synchronized after the reset began, and a
  // handshake in progress at a reset completes after it. The hold is the
  // synchronizer's second stage itself, so the register holds from the fall
  // of the pin, also at power-on before the first edge.
  always_ff @(posedge clk) begin
    if (~rst_hold) begin
      if (request_q) begin
        if (lost | (ack_seen & ~want)) begin
          request_q <= 1'b0;
        end
      end else begin
        request_q <= want & ~ack_seen;
      end
    end
  end

  // Isolation, set in reset and on a loss, lifted once the twiddles are loaded
  // and set again at power-down. The copies at the clamps take this next state.
  always_comb begin
    iso_d = iso_q;
    if (rst | lost) begin
      iso_d = 1'b1;
    end else if ((state_q == TWIDDLE_LOAD) & twiddle_done) begin
      iso_d = 1'b0;
    end else if ((state_q == SLICES_ON) & power_down) begin
      iso_d = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    iso_q <= iso_d;
  end

  // Power states
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= OFF;
      clock_enable_q <= 1'b0;
      slice_reset_q <= 1'b1;
      count_q <= 5'd0;
    end else if (lost) begin
      state_q <= OFF;
      clock_enable_q <= 1'b0;
      slice_reset_q <= 1'b1;
      count_q <= 5'd0;
    end else begin
      case (state_q)
        OFF: begin
          if (power_up) begin
            state_q <= RELEASE_WAIT;
            count_q <= 5'd0;
          end
        end

        RELEASE_WAIT: begin
          if (~released) begin
            count_q <= 5'd0;
          end else if (count_q == 5'(SETTLE_CYCLES)) begin
            state_q <= REQUEST;
          end else begin
            count_q <= count_q + 5'd1;
          end
        end

        REQUEST: begin
          if (ack_seen & request_q) begin
            state_q <= SLICE_RESET;
            clock_enable_q <= 1'b1;
            count_q <= 5'd0;
          end
        end

        SLICE_RESET: begin
          if (count_q == 5'(SLICE_RST_CYCLES - 1)) begin
            state_q <= TWIDDLE_LOAD;
            slice_reset_q <= 1'b0;
          end else begin
            count_q <= count_q + 5'd1;
          end
        end

        TWIDDLE_LOAD: begin
          if (twiddle_done) begin
            state_q <= SLICES_ON;
          end
        end

        SLICES_ON: begin
          if (power_down) begin
            state_q <= DOWN_STOP;
          end
        end

        DOWN_STOP: begin
          state_q <= DOWN_RELEASE;
          clock_enable_q <= 1'b0;
          slice_reset_q <= 1'b1;
        end

        DOWN_RELEASE: begin
          if (released) begin
            state_q <= OFF;
          end
        end

        default: begin
          state_q <= OFF;
        end
      endcase
    end
  end

  assign request = request_q;
  assign iso_next = iso_d;
  assign slice_clock_enable = clock_enable_q;
  assign slice_reset = slice_reset_q;
  assign twiddle_enable = (state_q == TWIDDLE_LOAD);

  assign on = (state_q == SLICES_ON);
  assign off = (state_q == OFF);
  assign busy = ~on & ~off;

endmodule
