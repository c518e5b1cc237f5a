// Reset synchronizer

module xsp_reset_sync #(
  parameter bit HOLD = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out,
  output logic rst_hold
);

  logic stage1_n;
  logic stage1_qn;
  logic stage2_qn;
  logic edge_q;

  // Assert at once, release after two edges. These flops are kept off the scan chains.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_in_n),
    .SETN(1'b1),
    .QN(stage1_qn)
  );

  assign stage1_n = ~stage1_qn;

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK(clk),
    .D(stage1_n),
    .RESETN(rst_in_n),
    .SETN(1'b1),
    .QN(stage2_qn)
  );

  // Pass the reset on at the next edge. The output feeds synchronous resets
  // and state that outlives the reset by paths of different delay, so it must
  // change only at an edge of this clock, in both directions.
  always_ff @(posedge clk) begin
    edge_q <= stage2_qn;
  end

  // Bypass in test mode so that the reset pin controls the flops directly.
  // The bypass is built from kit cells that synthesis keeps, so that no
  // logic behind the reset merges with it and the raw pin reaches nothing
  // else in functional mode.
  logic rst_raw;
  logic functional;

  INVx1_ASAP7_75t_R u_bypass_reset (
    .A(rst_in_n),
    .Y(rst_raw)
  );

  INVx1_ASAP7_75t_R u_bypass_mode (
    .A(test_mode),
    .Y(functional)
  );

  AO22x1_ASAP7_75t_R u_bypass_select (
    .A1(test_mode),
    .A2(rst_raw),
    .B1(functional),
    .B2(edge_q),
    .Y(rst_out)
  );

  // Hold output for a lone register that keeps its value through the reset.
  // It is the second stage itself, which rises at once, also at power-on
  // before the first edge, and falls one edge before the output. Only a
  // single flop may take it, since paths of different delay could split
  // several flops at an edge.
  generate
    if (HOLD) begin : g_hold
      AO22x1_ASAP7_75t_R u_hold_select (
        .A1(test_mode),
        .A2(rst_raw),
        .B1(functional),
        .B2(stage2_qn),
        .Y(rst_hold)
      );
    end else begin : g_no_hold
      assign rst_hold = rst_out;
    end
  endgenerate

endmodule
