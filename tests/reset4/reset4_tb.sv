// Four-state reset bench

`timescale 1ns/1ps

module reset4_tb;

`include "xsp_bench.svh"

  localparam int PWR_REQ_LIMIT = 2000;

  // pwr_req: known from the end of its power-on handshake on
  logic pwr_req_settled = 1'b0;
  int   pwr_req_wait = 0;
  int   checked_core = 0;
  int   checked_reg = 0;

  always @(negedge clk_reg) begin
    if (x_checks) begin
      checked_reg++;
      if (!pwr_req_settled) begin
        pwr_req_wait++;
        if (!$isunknown(pwr_req))
          pwr_req_settled <= 1'b1;
        else if (pwr_req_wait == PWR_REQ_LIMIT)
          fail($sformatf("pwr_req still unknown %0d clk_reg cycles after reset", PWR_REQ_LIMIT));
      end else if ($isunknown(pwr_req)) begin
        fail("pwr_req unknown after its handshake");
      end
    end
  end

  // Slice control outputs: known once the slice's own reset has acted
  logic [SLICES-1:0] slice_reset_seen = '0;
  logic [SLICES-1:0] slice_rst;
  logic [SLICES-1:0] slice_control_unknown;

`define XSP_RESET4_SLICE(index) \
  assign slice_rst[index] = dut.u_slice``index.slice_rst; \
  assign slice_control_unknown[index] = $isunknown({dut.u_slice``index.rb_valid, dut.u_slice``index.sts_busy, \
                                                    dut.u_slice``index.sts_overrun, dut.u_slice``index.sts_overflow});

  // The slices are separate instances, so the full size's slices 2 and 3 have a block of their own
  `XSP_RESET4_SLICE(0)
  `XSP_RESET4_SLICE(1)
  if (SLICES == 4) begin : g_upper_slices
    `XSP_RESET4_SLICE(2)
    `XSP_RESET4_SLICE(3)
  end

  always @(negedge clk_core) begin
    for (int s = 0; s < SLICES; s++) begin
      if (slice_rst[s] === 1'b1)
        slice_reset_seen[s] <= 1'b1;
      if (slice_reset_seen[s] && slice_rst[s] === 1'b0 && slice_control_unknown[s]) begin
        if (errors < 20)
          fail($sformatf("slice %0d control output unknown after its reset", s));
      end
    end
    if (slice_reset_seen === '1)
      checked_core++;
  end

  class reset4_run extends xsp_bench;

    task run();
      start_watchdog(400);
      note("both resets at their minimum length from power-on");
      bring_up(CORE_RESET_CYCLES, REG_RESET_CYCLES);
      check_reset_values(1'b1, "after power-on");

      note("power-up with the slice reset");
      power_up("power-up");
      if (slice_reset_seen !== '1)
        fail($sformatf("slice reset seen only on slices %b", slice_reset_seen));
      expect_idle(1'b1, "after power-up");

      note("rst_reg_n alone");
      reg_reset(REG_RESET_CYCLES, "rst_reg_n alone");
      reg_expect(ADDR_ID, ID_VALUE, "after rst_reg_n");

      note("rst_core_n alone with the slices on");
      core_reset(CORE_RESET_CYCLES, "rst_core_n alone");
      check_reset_values(1'b1, "after rst_core_n");
      power_up("power-up after rst_core_n");
      power_down("power-down");
      note($sformatf("checked %0d clk_reg and %0d clk_core cycles", checked_reg, checked_core));
    endtask

  endclass

  initial begin
    reset4_run bench;
    test_name = "reset4";
    $timeformat(-9, 3, " ns", 14);
    bench = new;
    bench.run();
    finish_run();
  end

endmodule
