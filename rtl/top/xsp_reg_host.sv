// Register port, clk_reg half

module xsp_reg_host (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_reset,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ARM,
    WAIT,
    ACK
  } state_t;

  state_t state_q;
  logic   done_seen;

  // Done flag into clk_reg
  xsp_sync u_done_sync (
    .clk(clk),
    .d(core_done),
    .q(done_seen)
  );

  // A new request waits until the core has dropped its last done, also
  // after a reset of this half alone.
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (reg_req & ~done_seen & ~core_reset) begin
            state_q <= ARM;
          end
        end

        ARM: begin
          state_q <= WAIT;
          request <= 1'b1;
        end

        // Withdraw the request when the core enters reset, so that no access
        // is taken while the logic behind the port is in reset. A request
        // still held is started again, with the pins' values at that time,
        // once the core has left reset.
        WAIT: begin
          if (core_reset) begin
            state_q <= IDLE;
            request <= 1'b0;
          end else if (done_seen) begin
            state_q <= reg_req ? ACK : IDLE;
            request <= 1'b0;
            reg_ack <= reg_req;
          end
        end

        ACK: begin
          if (~reg_req) begin
            state_q <= IDLE;
            reg_ack <= 1'b0;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Hold the access for the core
  always_ff @(posedge clk) begin
    if ((state_q == IDLE) & reg_req & ~done_seen & ~core_reset) begin
      request_write <= reg_we;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // Take the read data once done is seen
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rdata <= 32'd0;
    end else if ((state_q == WAIT) & done_seen & ~core_reset & reg_req) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
