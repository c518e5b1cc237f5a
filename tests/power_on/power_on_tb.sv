// Power-on testbench for netlists

`timescale 1ns/1ps

module power_on_tb;

`include "xsp_bench.svh"
`include "power_on_cells.svh"

  // Hold the request register and both acknowledge synchronizer flops at 1 until the first
  // clk_core edge has stored their next state. With +bad the request register is then held at 0
  // through the second edge, as release 1.0 dropped it, so that the check can be seen to fail.
  initial begin
    cells_high();
    @(posedge clk_core);
    #0.25;
    cells_release();
    if ($test$plusargs("bad")) begin
      request_low();
      @(posedge clk_core);
      #0.25;
      request_release();
      note("request register dropped at the second clk_core edge");
    end
  end

  class power_on_run extends xsp_bench;

    task run();
      start_watchdog(60);
      power_on_case(1'b1);
    endtask

  endclass

  initial begin
    power_on_run bench;
    test_name = "power_on";
    $timeformat(-9, 3, " ns", 14);
    note("power-on with the request register and the acknowledge synchronizer forced high");
    bench = new;
    bench.run();
    finish_run();
  end

endmodule
