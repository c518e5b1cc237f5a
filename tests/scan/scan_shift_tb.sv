// Scan shift bench

`timescale 1ns/1ps

// The full size unless the run names another top
`ifndef SCAN_DESIGN
`define SCAN_DESIGN xsp_top
`endif

module scan_shift_tb #(
  parameter int CHAINS = 20
);

  localparam real PERIOD = 10.0;
  localparam int  MARGIN = 64;

  logic              clk_core = 1'b0;
  logic              clk_reg = 1'b0;
  logic              rst_core_n = 1'b1;
  logic              rst_reg_n = 1'b1;
  logic              smp_valid = 1'b0;
  logic [63:0]       smp_data = '0;
  logic              reg_req = 1'b0;
  logic              reg_we = 1'b0;
  logic [15:0]       reg_addr = '0;
  logic [31:0]       reg_wdata = '0;
  wire               reg_ack;
  wire  [31:0]       reg_rdata;
  wire               pwr_req;
  // The test program raises pwr_ack before it shifts, which opens the clamps
  logic              pwr_ack = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_DESIGN dut (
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

  // Both clocks shift at 100 MHz, in phase
  always #(PERIOD / 2.0) clk_core = ~clk_core;
  always #(PERIOD / 2.0) clk_reg = ~clk_reg;

  int                length [CHAINS];
  logic [CHAINS-1:0] applied [];
  int                longest;
  int                cycles;
  int                mismatches [CHAINS];
  int                pwr_misses;
  int                failed;
  int                seed;
  string             name;

  initial begin
    // Read the chain lengths
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      name = $sformatf("length%0d=%%d", c);
      if (!$value$plusargs(name, length[c])) begin
        $display("ERROR no length given for chain %0d", c);
        $display("SCAN FAIL");
        $finish;
      end
      if (length[c] > longest)
        longest = length[c];
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    cycles = 2 * longest + MARGIN;
    applied = new[cycles + 1];
    pwr_misses = 0;
    for (int c = 0; c < CHAINS; c++)
      mismatches[c] = 0;
    $display("Shifting %0d cycles through %0d chains, the longest %0d flops", cycles, CHAINS, longest);

    // Shift a random pattern, and check pwr_req in every cycle
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk_core);
      if (cycle > 1 && pwr_req !== 1'b1) begin
        pwr_misses++;
        if (pwr_misses <= 5)
          $display("ERROR pwr_req %b in shift cycle %0d", pwr_req, cycle - 1);
      end
      if (cycle > 1)
        check(cycle - 1);
      applied[cycle] = CHAINS'($urandom(seed + cycle));
      scan_in = applied[cycle];
      if (cycle % 500 == 0)
        $display("%0d of %0d shift cycles", cycle, cycles);
    end
    @(negedge clk_core);
    check(cycles);

    // Report each chain
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0) begin
        $display("chain %2d: %4d flops, %4d bits checked, PASS", c, length[c], cycles - length[c] + 1);
      end else begin
        $display("chain %2d: %4d flops, %4d of %4d bits wrong, FAIL", c, length[c], mismatches[c],
                 cycles - length[c] + 1);
        failed++;
      end
    end
    if (pwr_misses > 0) begin
      $display("pwr_req: low or unknown in %0d shift cycles, FAIL", pwr_misses);
      failed++;
    end else begin
      $display("pwr_req: high in all %0d shift cycles, PASS", cycles);
    end
    $display("%0d passed, %0d failed", CHAINS + 1 - failed, failed);
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

  // After shift n, a chain of L flops shows the bit applied before shift n - L + 1, inverted once per flop
  task automatic check(input int shift);
    logic expected;
    for (int c = 0; c < CHAINS; c++) begin
      if (shift >= length[c]) begin
        expected = applied[shift - length[c] + 1][c] ^ length[c][0];
        if (scan_out[c] !== expected) begin
          mismatches[c]++;
          if (mismatches[c] <= 3)
            $display("ERROR chain %0d after shift %0d: scan_out %b, expected %b", c, shift, scan_out[c], expected);
        end
      end
    end
  endtask

endmodule
