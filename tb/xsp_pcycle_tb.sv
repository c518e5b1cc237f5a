// Francolin-XSP power-cycle testbench with unknown slice outputs

`timescale 1ns/1ps

module xsp_pcycle_tb;

`include "xsp_bench.svh"

  // Slice outputs are unknown whenever VDD_SW is not good, from power-on to each pwr_ack rise
  // and from each pwr_ack fall. +slice_off=0 forces them to 0 instead, for the comparison of
  // unknowns against a run at x.
  logic slice_off_value = 1'bx;
  logic slices_unpowered = 1'b1;

`define XSP_PCYCLE_SLICE(slice) \
  initial forever begin \
    if (slices_unpowered) begin \
      force dut.slice.rb_valid = slice_off_value; \
      force dut.slice.rb_data = {64{slice_off_value}}; \
      force dut.slice.sts_busy = slice_off_value; \
      force dut.slice.sts_overrun = slice_off_value; \
      force dut.slice.sts_overflow = slice_off_value; \
      force dut.slice.scan_out = {4{slice_off_value}}; \
    end else begin \
      release dut.slice.rb_valid; \
      release dut.slice.rb_data; \
      release dut.slice.sts_busy; \
      release dut.slice.sts_overrun; \
      release dut.slice.sts_overflow; \
      release dut.slice.scan_out; \
    end \
    @(slices_unpowered or slice_off_value); \
  end

  // Force each slice's outputs while slices_unpowered is set. The slices are separate
  // instances, so the full size's slices 2 and 3 have a block of their own.
  `XSP_PCYCLE_SLICE(u_slice0)
  `XSP_PCYCLE_SLICE(u_slice1)
  if (SLICES == 4) begin : g_upper_slices
    `XSP_PCYCLE_SLICE(u_slice2)
    `XSP_PCYCLE_SLICE(u_slice3)
  end

  task automatic slices_off();
    slices_unpowered = 1'b1;
  endtask

  task automatic slices_powered();
    slices_unpowered = 1'b0;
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

  // Test pins from the class, relayed at the falling edge of clk_core so that a netlist sees them
  // change half a cycle from its clock edges
  logic        test_mode_request = 1'b0;
  logic        scan_en_request = 1'b0;
  logic [SCAN_BITS-1:0] scan_in_request = '0;

  always @(negedge clk_core) begin
    drive.test_mode <= test_mode_request;
    scan_en <= scan_en_request;
    scan_in <= scan_in_request;
  end

  // Every top output known once the reset has acted, reg_rdata once it has carried data
  logic rdata_known = 1'b0;

  initial
    loss_hides_slices = 1'b1;

  always @(negedge clk_reg) begin
    if (x_checks) begin
      if ($isunknown({reg_ack, slice_unclamped ? scan_out[SCAN_BITS-1:4*SLICES] : scan_out}))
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

  // Clock cycles of a shift that fills every chain of both levels
  localparam int SHIFT_CYCLES = 1600;

  class xsp_pcycle extends xsp_bench;

    task run();
      longint since;
      logic [31:0] cycles;
      start_watchdog(800);
      bring_up(20, 6);
      load_case("power_cycle");
      apply_config();
      power_up("first power-up");
      run_sweep(0, 1, 0, 16, "sweep 0");
      reg_read(ADDR_FRAME_CYCLES, cycles);

      power_down("power-down");
      if (forced_spans == 0)
        fail("slice outputs were not forced unknown at power-down");
      expect_idle(1'b0, "slices off");
      expect_counters("slices off");
      check_snapshot(64, "slices off");
      reg_expect(ADDR_FRAME_CYCLES, cycles, "frame timer: FRAME_CYCLES with the slices off after POWER_DOWN");
      refused_start("START with the slices off");
      clear_sticky();

      power_up("second power-up");
      reg_expect(ADDR_FRAME_CYCLES, cycles, "frame timer: FRAME_CYCLES after the power-up that followed POWER_DOWN");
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

    // Losses of pwr_ack against the frame timer, with the slice outputs unknown from the fall. The
    // first synchronizer stage takes every fall, or with miss set misses it.
    task run_frame_loss(input logic miss);
`ifdef XSP_PROBES
      start_watchdog(800);
      bring_up(20, 6);
      load_case("power_cycle");
      apply_config();
      power_up("first power-up");
      if (miss)
        frame_losses(-1, 1, 1'b1);
      else
        frame_losses(-1, 3, 1'b0);
      sweep_after_losses("frame timer: sweep after the losses");
`else
      fail("frame_loss needs the probes of the copies and the frame timer");
`endif
    endtask

`ifdef XSP_PROBES
    // Set test_mode and scan_en for the next falling edge of clk_core, and hold them
    task set_test_pins(input logic mode, input logic shift, input int cycles);
      @(posedge clk_core);
      test_mode_request = mode;
      scan_en_request = shift;
      repeat (cycles) @(posedge clk_core);
    endtask

    // Shift every chain, the top's filled with value and the slices' with a pattern that inverts
    // every cycle, so that the slice outputs move
    task shift(input logic value);
      scan_en_request = 1'b1;
      for (int i = 0; i < SHIFT_CYCLES; i++) begin
        @(posedge clk_core);
        scan_in_request = {{4{value}}, {(2 * SLICES){i[0], ~i[0]}}};
      end
    endtask

    task expect_copies(input logic [SLICES-1:0] copies, input string where);
      @(negedge clk_core);
      if (probe_copies !== copies)
        fail($sformatf("clamp case: copies %b %s, not %b", probe_copies, where, copies));
    endtask
`endif

    // Clamps in test_mode on a netlist. With pwr_ack high, shift opens them and capture makes them
    // follow the copies. With pwr_ack low and the slice outputs unknown every clamp drives 0
    // through shift, capture and the edges of test_mode and scan_en, with the copies at 0 and at 1.
    // A capture loads each copy from the scrambled state, so only the cycle before it shows the
    // shifted value, and shift scrambles the top, so the case ends with the window.
    task run_test_clamps();
`ifdef XSP_PROBES
      string counts;
      start_watchdog(400);
      bring_up(20, 6);
      load_case("power_cycle");
      apply_config();
      power_up("power-up for the test-mode clamps");
      pwr_enable = 1'b0;
      x_checks = 1'b0;
      port_checks = 1'b0;
      clamp_checks = 1'b1;

      // pwr_ack high: capture with the copies as the power-up left them, then a shift and a
      // capture with the copies at 1 and at 0
      set_test_pins(1'b1, 1'b0, 4);
      expect_copies('0, "after the power-up");
      for (int value = 1; value >= 0; value--) begin
        shift(value[0]);
        expect_copies({SLICES{value[0]}}, "after a shift with pwr_ack high");
        set_test_pins(1'b1, 1'b0, 4);
      end

      // pwr_ack lost in capture, then shift, capture and edges of scan_en with the copies at 0
      // and at 1
      power_loss();
      repeat (8) @(posedge clk_core);
      for (int value = 0; value < 2; value++) begin
        shift(value[0]);
        expect_copies({SLICES{value[0]}}, "after a shift with pwr_ack low");
        set_test_pins(1'b1, 1'b0, 4);
        for (int edge_count = 0; edge_count < 8; edge_count++)
          set_test_pins(1'b1, edge_count[0], 2);
      end

      // Edges of test_mode in a core reset, which holds the copies at 1 in capture and out of
      // test_mode, after a shift that leaves them at 1
      shift(1'b1);
      expect_copies('1, "before the edges of test_mode");
      bus.rst_core_n = 1'b0;
      for (int setting = 0; setting < 4; setting++)
        set_test_pins(setting[1], setting[0], 8);
      set_test_pins(1'b1, 1'b0, 4);
      expect_copies('1, "after the edges of test_mode");
      clamp_checks = 1'b0;

      // Every slice sampled in test_mode under each pwr_ack, scan_en and copy, and every clamp open
      // to both values of its slice output
      for (int n = 0; n < SLICES; n++) begin
        counts = "";
        for (int i = 0; i < 8; i++) begin
          counts = {counts, $sformatf(" %b:%0d", 3'(i), clamp_counts[n][i])};
          if (clamp_counts[n][i] == 0)
            fail($sformatf("clamp case: slice %0d has no sample in test_mode with pwr_ack %b, scan_en %b, copy %b", n,
                           i[2], i[1], i[0]));
        end
        note($sformatf("slice %0d: test-mode samples by pwr_ack, scan_en, copy:%s", n, counts));
      end
      if (clamp_passed_one !== '1 || clamp_passed_zero !== '1)
        fail($sformatf("clamp case: %0d clamps never passed a 1 and %0d never a 0 while open",
                       $countones(~clamp_passed_one), $countones(~clamp_passed_zero)));
`else
      fail("test_clamps needs the probes of the copies and the clamps");
`endif
    endtask

  endclass

  initial begin
    xsp_pcycle bench;
    string case_name;
    string off_value;
    int loss_miss;
    loss_miss = 0;
    case_name = "power_cycle";
    off_value = "x";
    void'($value$plusargs("pcycle_case=%s", case_name));
    void'($value$plusargs("loss_miss=%d", loss_miss));
    void'($value$plusargs("slice_off=%s", off_value));
    test_name = {case_name, off_value == "0" ? " with the slice outputs at 0" : " with unknown slice outputs"};
    $timeformat(-9, 3, " ns", 14);
    note(test_name);
    bench = new;
    if (case_name == "power_cycle")
      bench.run();
    else if (case_name == "dump_loss")
      bench.run_dump_loss();
    else if (case_name == "frame_loss")
      bench.run_frame_loss(loss_miss != 0);
    else if (case_name == "test_clamps")
      bench.run_test_clamps();
    else
      fail($sformatf("+pcycle_case=%s: no such case (power_cycle, dump_loss, frame_loss, test_clamps)", case_name));
    finish_run();
  end

endmodule
