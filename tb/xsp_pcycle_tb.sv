// Francolin-XSP power-cycle testbench with unknown slice outputs

`timescale 1ns/1ps

module xsp_pcycle_tb;

`include "xsp_bench.svh"

  // Slice outputs are unknown whenever VDD_SW is not good, from power-on to each pwr_ack rise
  // and from each pwr_ack fall. +slice_off=0 forces them to 0 instead, for the comparison of
  // unknowns against a run at x.
  logic slice_off_value = 1'bx;

  task automatic slices_off();
    force dut.u_slice0.rb_valid = slice_off_value;
    force dut.u_slice0.rb_data = {64{slice_off_value}};
    force dut.u_slice0.sts_busy = slice_off_value;
    force dut.u_slice0.sts_overrun = slice_off_value;
    force dut.u_slice0.sts_overflow = slice_off_value;
    force dut.u_slice0.scan_out = {4{slice_off_value}};
    force dut.u_slice1.rb_valid = slice_off_value;
    force dut.u_slice1.rb_data = {64{slice_off_value}};
    force dut.u_slice1.sts_busy = slice_off_value;
    force dut.u_slice1.sts_overrun = slice_off_value;
    force dut.u_slice1.sts_overflow = slice_off_value;
    force dut.u_slice1.scan_out = {4{slice_off_value}};
    force dut.u_slice2.rb_valid = slice_off_value;
    force dut.u_slice2.rb_data = {64{slice_off_value}};
    force dut.u_slice2.sts_busy = slice_off_value;
    force dut.u_slice2.sts_overrun = slice_off_value;
    force dut.u_slice2.sts_overflow = slice_off_value;
    force dut.u_slice2.scan_out = {4{slice_off_value}};
    force dut.u_slice3.rb_valid = slice_off_value;
    force dut.u_slice3.rb_data = {64{slice_off_value}};
    force dut.u_slice3.sts_busy = slice_off_value;
    force dut.u_slice3.sts_overrun = slice_off_value;
    force dut.u_slice3.sts_overflow = slice_off_value;
    force dut.u_slice3.scan_out = {4{slice_off_value}};
  endtask

  task automatic slices_powered();
    release dut.u_slice0.rb_valid;
    release dut.u_slice0.rb_data;
    release dut.u_slice0.sts_busy;
    release dut.u_slice0.sts_overrun;
    release dut.u_slice0.sts_overflow;
    release dut.u_slice0.scan_out;
    release dut.u_slice1.rb_valid;
    release dut.u_slice1.rb_data;
    release dut.u_slice1.sts_busy;
    release dut.u_slice1.sts_overrun;
    release dut.u_slice1.sts_overflow;
    release dut.u_slice1.scan_out;
    release dut.u_slice2.rb_valid;
    release dut.u_slice2.rb_data;
    release dut.u_slice2.sts_busy;
    release dut.u_slice2.sts_overrun;
    release dut.u_slice2.sts_overflow;
    release dut.u_slice2.scan_out;
    release dut.u_slice3.rb_valid;
    release dut.u_slice3.rb_data;
    release dut.u_slice3.sts_busy;
    release dut.u_slice3.sts_overrun;
    release dut.u_slice3.sts_overflow;
    release dut.u_slice3.scan_out;
  endtask

  int forced_spans = 0;

  initial begin
    string value;
    if ($value$plusargs("slice_off=%s", value)) begin
      if (value == "0")
        slice_off_value = 1'b0;
      else if (value != "x")
        fail($sformatf("+slice_off=%s: the value must be 0 or x", value));
    end
    slices_off();
    forever begin
      @(posedge pwr_ack);
      slices_powered();
      @(negedge pwr_ack);
      slices_off();
      forced_spans++;
    end
  end

  // The top's nets while pwr_ack is low after the first power-up, for the comparison of unknowns
  // between runs. $dumpoff leaves the spans with pwr_ack high out of the file.
  initial begin
    string dump_file;
    if ($value$plusargs("off_dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(1, dut);
      $dumpoff;
      @(posedge pwr_ack);
      forever begin
        @(negedge pwr_ack);
        $dumpon;
        @(posedge pwr_ack);
        $dumpoff;
      end
    end
  end

  // Every top output known once the reset has acted, reg_rdata once it has carried data
  logic rdata_known = 1'b0;

  always @(negedge clk_reg) begin
    if (x_checks) begin
      if ($isunknown({reg_ack, scan_out}))
        fail($sformatf("top output unknown: reg_ack %b scan_out %h", reg_ack, scan_out));
      if (rdata_known && $isunknown(reg_rdata))
        fail($sformatf("reg_rdata %h unknown", reg_rdata));
      if (reg_ack === 1'b1)
        rdata_known <= 1'b1;
    end
  end

  // Control and status registers of the map, and those of them that only a write changes
  localparam logic [15:0] CONTROL_REGISTERS [16] = '{
    ADDR_ID, ADDR_CMD, ADDR_CONFIG, ADDR_FRAMES, ADDR_STATUS, ADDR_SWEEP_COUNT, ADDR_PROTO_COUNT, ADDR_FRAME_COUNT,
    ADDR_SNAP_FLAGS, ADDR_FRAME_CYCLES, ADDR_A_NOM0, ADDR_A_NOM1, ADDR_FREQ0, ADDR_FREQ1, ADDR_PHASE0_0, ADDR_PHASE0_1};
  localparam logic [15:0] WRITTEN_REGISTERS = 16'b1111_1100_0000_1111;

  class xsp_pcycle extends xsp_bench;

    task run();
      longint since;
      start_watchdog(800);
      bring_up(20, 6);
      load_case("power_cycle");
      apply_config();
      power_up("first power-up");
      run_sweep(0, 1, 0, 16, "sweep 0");

      power_down("power-down");
      if (forced_spans == 0)
        fail("slice outputs were not forced unknown at power-down");
      expect_idle(1'b0, "slices off");
      expect_counters("slices off");
      check_snapshot(64, "slices off");
      refused_start("START with the slices off");
      clear_sticky();

      power_up("second power-up");
      run_sweep(1, 1, 0, 16, "sweep 1");

      // Core reset with the slices on and an immediate power-up: isolation must hold while the
      // supply goes down and comes back
      core_reset(CORE_RESET_CYCLES, "core reset with the slices on");
      since = reg_cycles;
      power_up_command("power-up after the core reset");
      wait_on(since, "power-up after the core reset");
      if (ack_fall_cycle < core_reset_end_cycle)
        fail("power-up ended without pwr_ack falling after the core reset");
      check_reset_values(1'b1, "after the core reset");
    endtask

    // Every control and status register of the register map, each bit known
    task read_registers(output logic [31:0] values [16], input string where);
      for (int i = 0; i < 16; i++) begin
        reg_read(CONTROL_REGISTERS[i], values[i]);
        if ($isunknown(values[i]))
          fail($sformatf("%s: register %h reads %h", where, CONTROL_REGISTERS[i], values[i]));
      end
    endtask

    // The registers that only a write changes hold what they held before
    task compare_written(input logic [31:0] earlier [16], input logic [31:0] later [16], input string where);
      for (int i = 0; i < 16; i++)
        if (WRITTEN_REGISTERS[i] && later[i] !== earlier[i])
          fail($sformatf("%s: register %h reads %h, %h before", where, CONTROL_REGISTERS[i], later[i], earlier[i]));
    endtask

    // pwr_ack lost in the middle of a dump, with the slice outputs unknown from the loss
    task run_dump_loss();
      logic [31:0] earlier [16];
      logic [31:0] later [16];
      longint seen;
      int spans;
      start_watchdog(800);
      bring_up(20, 6);
      load_case("power_cycle");
      apply_config();
      power_up("first power-up");
      run_sweep(0, 1, 0, 16, "sweep 0");
      read_registers(earlier, "before the loss");

      // Second sweep, and the loss halfway through its dump
      start_sweep("sweep with a loss in its dump");
      beats_done = 1'b0;
      fork
        send_sweep(1, 1, 0);
        poll_during_beats("sweep with a loss in its dump");
      join
      wait_dump(seen, "loss in a dump");
      while (core_cycles - seen < DUMP_MIN_CYCLES / 2)
        @(posedge clk_core);
      expect_status(ST_STATE, ST_ON | ST_DUMP, "just before the loss");
      spans = forced_spans;
      power_loss();
      note($sformatf("loss %0d clk_core cycles after the dump was seen", core_cycles - seen));
      if (forced_spans != spans + 1)
        fail("slice outputs were not forced at the loss");
      set_sticky(STICKY_PWR_LOST);
      snap_valid_expect = 1'b0;
      snap_known = 1'b0;

      // The dump aborts: SNAP_VALID 0, PWR_LOST 1, and no register unknown
      expect_pwr_req_low(LOSS_REG_CYCLES, "loss in a dump");
      expect_status(ST_STATE | ST_SNAP_VALID | ST_PWR_LOST, ST_PWR_LOST, "after the loss in a dump");
      expect_counters("after the loss in a dump");
      reg_expect(ADDR_FRAME_COUNT, frames_expect, "after the loss in a dump");
      read_registers(later, "after the loss in a dump");
      compare_written(earlier, later, "after the loss in a dump");
      note("control and status registers read after the loss");

      // The next power-up and sweep match the reference model
      clear_sticky();
      power_up("power-up after the loss");
      run_sweep(1, 1, 0, 64, "sweep after the loss");
    endtask

  endclass

  initial begin
    xsp_pcycle bench;
    string case_name;
    string off_value;
    case_name = "power_cycle";
    off_value = "x";
    void'($value$plusargs("pcycle_case=%s", case_name));
    void'($value$plusargs("slice_off=%s", off_value));
    test_name = {case_name, off_value == "0" ? " with the slice outputs at 0" : " with unknown slice outputs"};
    $timeformat(-9, 3, " ns", 14);
    note(test_name);
    bench = new;
    if (case_name == "power_cycle")
      bench.run();
    else if (case_name == "dump_loss")
      bench.run_dump_loss();
    else
      fail($sformatf("+pcycle_case=%s: no such case (power_cycle, dump_loss)", case_name));
    finish_run();
  end

endmodule
