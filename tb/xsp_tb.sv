// Francolin-XSP top-level testbench

`timescale 1ns/1ps

module xsp_tb;

`include "xsp_bench.svh"

  // Isolation copies and clamp enables
  // These probes name the copies and the enables inside the top, which a
  // netlist does not have, so they are built only for runs on the RTL
  // (tb/run_bench.sh defines XSP_RTL_PROBES). With them the host run also
  // steps test_mode, scan_en and pwr_ack, which on a netlist would shift the
  // scan chains.
`ifdef XSP_RTL_PROBES

  // Relay scan_en from the class at the falling edge, because Verilator schedules no logic on a
  // module variable that a class method writes
  logic scan_en_request = 1'b0;

  always @(negedge clk_core)
    scan_en <= scan_en_request;

  // Compare at the rising edge of clk_core, where the flops still hold the last cycle's values and
  // no pin moves, so the combinational enable is seen settled. The copies have no reset, so the
  // checks start after the first edge that sees rst_core_n low, where the sequencer's reset acts.
  // Each enable is held against clamp_open() of its own copy, and each copy against the
  // sequencer's register unless a case forces the copies.
  logic       iso_checks = 1'b0;
  logic       copies_free = 1'b0;
  wire  [3:0] iso_copies = {dut.u_iso3.iso_q, dut.u_iso2.iso_q, dut.u_iso1.iso_q, dut.u_iso0.iso_q};
  wire  [3:0] iso_setting = {dut.u_power.iso_q, test_mode, scan_en, pwr_ack};
  longint     iso_edges [16] = '{default: 0};

  // The test term is checked by itself as well. Without its pwr_ack the clamps would take the same
  // values, since the gate closes them with pwr_ack low, but a rising test_mode would then reach
  // each enable in both polarities and could pulse the clamps open.
  always @(posedge clk_core) begin
    if (iso_checks) begin
      if (dut.test_open !== (test_mode & scan_en & pwr_ack))
        fail($sformatf("test term: test_open %b from test_mode %b, scan_en %b, pwr_ack %b", dut.test_open, test_mode,
                       scan_en, pwr_ack));
      for (int n = 0; n < 4; n++) begin
        if (!copies_free && iso_copies[n] !== dut.u_power.iso_q)
          fail($sformatf("slice %0d: u_iso%0d.iso_q %b, u_power.iso_q %b", n, n, iso_copies[n], dut.u_power.iso_q));
        if (dut.clamp_enable[n] !== clamp_open(iso_copies[n]))
          fail($sformatf("slice %0d: clamp_enable %b, expected %b from iso_q %b, test_mode %b, scan_en %b, pwr_ack %b",
                         n, dut.clamp_enable[n], clamp_open(iso_copies[n]), iso_copies[n], test_mode, scan_en,
                         pwr_ack));
      end
      iso_edges[iso_setting] <= iso_edges[iso_setting] + 1;
    end
    if (rst_core_n === 1'b0)
      iso_checks <= 1'b1;
  end

  // Slice outputs and copies forced by the clamp case. The slice outputs take a pattern that
  // inverts every cycle, so an open clamp shows both values and a closed one neither. The RTL has
  // no scan chains, so the copies are forced to copy_value where a shift would leave them.
  logic        slices_forced = 1'b0;
  logic        slices_held = 1'b0;
  logic [71:0] slice_pattern = {36{2'b01}};
  logic        copies_forced = 1'b0;
  logic        copies_held = 1'b0;
  logic        copy_value = 1'b0;

  always @(negedge clk_core) begin
    slice_pattern <= ~slice_pattern;
    if (slices_forced && !slices_held) begin
      force dut.u_slice0.rb_valid = slice_pattern[0];
      force dut.u_slice0.rb_data = slice_pattern[64:1];
      force dut.u_slice0.sts_busy = slice_pattern[65];
      force dut.u_slice0.sts_overrun = slice_pattern[66];
      force dut.u_slice0.sts_overflow = slice_pattern[67];
      force dut.u_slice0.scan_out = slice_pattern[71:68];
      force dut.u_slice1.rb_valid = slice_pattern[0];
      force dut.u_slice1.rb_data = slice_pattern[64:1];
      force dut.u_slice1.sts_busy = slice_pattern[65];
      force dut.u_slice1.sts_overrun = slice_pattern[66];
      force dut.u_slice1.sts_overflow = slice_pattern[67];
      force dut.u_slice1.scan_out = slice_pattern[71:68];
      force dut.u_slice2.rb_valid = slice_pattern[0];
      force dut.u_slice2.rb_data = slice_pattern[64:1];
      force dut.u_slice2.sts_busy = slice_pattern[65];
      force dut.u_slice2.sts_overrun = slice_pattern[66];
      force dut.u_slice2.sts_overflow = slice_pattern[67];
      force dut.u_slice2.scan_out = slice_pattern[71:68];
      force dut.u_slice3.rb_valid = slice_pattern[0];
      force dut.u_slice3.rb_data = slice_pattern[64:1];
      force dut.u_slice3.sts_busy = slice_pattern[65];
      force dut.u_slice3.sts_overrun = slice_pattern[66];
      force dut.u_slice3.sts_overflow = slice_pattern[67];
      force dut.u_slice3.scan_out = slice_pattern[71:68];
      slices_held <= 1'b1;
    end else if (!slices_forced && slices_held) begin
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
      slices_held <= 1'b0;
    end
    if (copies_forced && !copies_held) begin
      force dut.u_iso0.iso_q = copy_value;
      force dut.u_iso1.iso_q = copy_value;
      force dut.u_iso2.iso_q = copy_value;
      force dut.u_iso3.iso_q = copy_value;
      copies_held <= 1'b1;
    end else if (!copies_forced && copies_held) begin
      release dut.u_iso0.iso_q;
      release dut.u_iso1.iso_q;
      release dut.u_iso2.iso_q;
      release dut.u_iso3.iso_q;
      copies_held <= 1'b0;
    end
  end

`endif

  class xsp_tests extends xsp_bench;

    // Full-rate averaging with every slice busy, and the whole snapshot
    task test_workload();
      logic [31:0] cycles;
      start_watchdog(400);
      bring_up(20, 6);
      load_case("workload");
      apply_config();
      power_up("workload");

      start_sweep("workload");
      reg_expect(ADDR_FRAME_CYCLES, 32'h0, "FRAME_CYCLES after START");
      $display("FIGURE busy_from_ns %0d", longint'($realtime));
      beats_done = 1'b0;
      fork
        send_sweep(0, 0, 0);
        poll_during_beats("workload");
      join
      wait_sweep_done("workload");
      $display("FIGURE busy_to_ns %0d", longint'($realtime));
      expect_dump(0);

      reg_read(ADDR_FRAME_CYCLES, cycles);
      $display("FIGURE frame_cycles %0d", cycles);
      if (longint'(cycles) < FRAME_MIN_CYCLES || longint'(cycles) > FRAME_MAX_CYCLES)
        fail($sformatf("FRAME_CYCLES %0d outside %0d to %0d", cycles, FRAME_MIN_CYCLES, FRAME_MAX_CYCLES));
      if (done_cycle - last_beat_cycle < longint'(cycles))
        fail($sformatf("FRAME_CYCLES %0d longer than the last beat to the end of the dump", cycles));

      check_results(SNAP_WORDS, "workload");
    endtask

    // Sweep, power-down, reads with the slices off, power-up, sweep, then sweeps in test mode
    task test_power_cycle();
      logic [31:0] cycles;
      start_watchdog(400);
      bring_up(20, 6);
      load_case("power_cycle");
      apply_config();
      power_up("first power-up");
      run_sweep(0, 3, 0, 16, "sweep 0");
      reg_read(ADDR_FRAME_CYCLES, cycles);

      power_down("power-down");
      expect_idle(1'b0, "slices off");
      expect_counters("slices off");
      check_snapshot(64, "slices off");
      reg_expect(ADDR_FRAME_CYCLES, cycles, "frame timer: FRAME_CYCLES with the slices off after POWER_DOWN");
      reg_expect(ADDR_CONFIG, config_expect, "CONFIG with the slices off");
      reg_expect(case_cfg[0][47:32], case_cfg[0][31:0], "first configuration word with the slices off");

      // Commands with the slices off
      refused_start("START with the slices off");
      command(CMD_POWER_DOWN);
      expect_idle(1'b0, "POWER_DOWN with the slices off");
      clear_sticky();
      expect_idle(1'b0, "CLEAR with the slices off");

      power_up("second power-up");
      reg_expect(ADDR_FRAME_CYCLES, cycles, "frame timer: FRAME_CYCLES after the power-up that followed POWER_DOWN");
      command(CMD_POWER_UP);
      expect_idle(1'b1, "POWER_UP with the slices on");
      run_sweep(1, 3, 0, 64, "sweep 1");

      // Sweeps in test mode with the slices on
      load_case("accum");
      apply_config();
      test_mode_sweeps();
    endtask

    // Request register and acknowledge synchronizer up high at power-on, with clk_reg first,
    // then the core resets of reset_core
    task test_power_on();
      start_watchdog(600);
      power_on_case(1'b0);
      test_reset_core();
    endtask

    // rst_core_n alone in a sweep, in power-up after it, and in a dump
    task test_reset_core();
      int outcome;
      logic acked;
      logic [31:0] data;
      logic [31:0] written;
      logic [127:0] word;
      longint seen;
      longint since;
      start_watchdog(500);
      bring_up(20, 6);
      load_case("accum");
      apply_config();
      power_up("power-up");

      // Reset in a sweep, with a write waiting and beats every cycle through it
      start_sweep("sweep to reset");
      beats_done = 1'b0;
      fork
        send_beats(0, 1024, 2, 0);
        poll_during_beats("sweep to reset");
      join
      written = config_expect ^ 32'h0000_0105;
      host_hold = 1'b1;
      fork
        reg_write(ADDR_CONFIG, written, ACCESS_CYCLES + 64);
        begin
          wait (reg_req === 1'b1);
          @(negedge clk_core);
          bus.smp_valid <= 1'b1;
          repeat (5) @(posedge clk_core);
          core_reset(12, "reset in a sweep");

          // Keep beats coming through the two cycles that are still in reset
          repeat (2) @(negedge clk_core);
          bus.smp_valid <= 1'b0;
        end
      join
      host_hold = 1'b0;

      // Power-up at once, while pwr_ack is still high from before the reset
      since = reg_cycles;
      power_up_command("power-up after the reset");
      check_write_through_core_reset(written, "write through the reset", outcome);
      expect_status(ST_SNAP_VALID, 32'h0, "after the reset");
      check_reset_values(1'b0, "after the reset");
      send_idle_beats(64);
      reg_expect(ADDR_PROTO_COUNT, 32'h0, "beats in and after the reset");
      apply_config();
      wait_on(since, "power-up after the reset");
      if (ack_fall_cycle < core_reset_end_cycle)
        fail("power-up ended without pwr_ack falling after the reset");
      run_sweep(0, 3, 0, 16, "sweep after the reset");

      // Reset in a dump, with a snapshot read waiting
      start_sweep("sweep with a reset in its dump");
      beats_done = 1'b0;
      fork
        send_sweep(1, 2, 0);
        poll_during_beats("sweep with a reset in its dump");
      join
      wait_dump(seen, "reset in a dump");
      fork
        read_snapshot_word(3, 255, word, SNAPSHOT_CYCLES);
        begin
          wait (reg_req === 1'b1);
          repeat (60) @(posedge clk_core);
          core_reset(CORE_RESET_CYCLES + 3, "reset in a dump");
        end
      join
      expect_status(ST_AFTER_RESET, 32'h0, "after the reset in a dump");
      check_reset_values(1'b1, "after the reset in a dump");

      // Power up again and a clean sweep
      apply_config();
      power_up("power-up after the dump reset");
      run_sweep(0, 2, 0, 32, "sweep after the dump reset");

      // A read that the host lets go of in a core reset is never acknowledged
      @(negedge clk_reg);
      bus.reg_we <= 1'b0;
      bus.reg_addr <= ADDR_ID;
      bus.reg_req <= 1'b1;
      repeat (3) @(negedge clk_reg);
      fork
        core_reset(CORE_RESET_CYCLES, "reset with a read let go");
        begin
          wait (rst_core_n === 1'b0);
          @(negedge clk_reg);
          bus.reg_req <= 1'b0;
        end
      join
      repeat (40) begin
        @(negedge clk_reg);
        if (reg_ack !== 1'b0)
          fail("a read let go in a core reset was acknowledged");
      end
      expect_status(ST_AFTER_RESET, 32'h0, "after a read let go in a core reset");
      reg_expect(ADDR_ID, ID_VALUE, "after a read let go in a core reset");

      // Writes let go of in a core reset: never executed, never acknowledged
      write_let_go(32'h0000_0113, 0, CORE_RESET_CYCLES, 1, "write let go at once in a reset at its capture edge",
                   acked);
      if (acked)
        fail("write with a reset at its capture edge acknowledged before the reset");
      write_let_go(32'h0000_011F, 2, 6 * CORE_RESET_CYCLES, 5, "write let go in the middle of a long reset", acked);
      if (acked)
        fail("write with a reset two cycles after its capture edge acknowledged before the reset");
      write_let_go(32'h0000_0101, -1, 6 * CORE_RESET_CYCLES, 3, "write raised and let go in a reset", acked);
      check_reset_values(1'b1, "after writes let go in core resets");

      // reg_ack high through a core reset stays high until reg_req falls
      @(negedge clk_reg);
      bus.reg_we <= 1'b0;
      bus.reg_addr <= ADDR_ID;
      bus.reg_req <= 1'b1;
      while (reg_ack !== 1'b1)
        @(negedge clk_reg);
      core_reset(4 * CORE_RESET_CYCLES, "reset with reg_ack high");
      repeat (8) begin
        @(negedge clk_reg);
        if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE)
          fail($sformatf("reg_ack %b, reg_rdata %h after a core reset with reg_ack high", reg_ack, reg_rdata));
      end
      bus.reg_req <= 1'b0;
      @(negedge clk_reg);
      if (reg_ack !== 1'b0)
        fail("reg_ack still high a cycle after reg_req fell, after a core reset");

      // Accesses raised in the first clk_reg cycle after a core reset
      core_reset(CORE_RESET_CYCLES, "reset before a write");
      access_after_reset(1'b1, ADDR_CONFIG, 32'h0000_0116, data, "write after a core reset");
      reg_expect(ADDR_CONFIG, 32'h0000_0116, "write raised in the first cycle after a core reset");
      core_reset(CORE_RESET_CYCLES, "reset before a read");
      access_after_reset(1'b0, ADDR_CONFIG, 32'hFFFF_FFFF, data, "read after a core reset");
      if (data !== 32'h0)
        fail($sformatf("read raised in the first cycle after a core reset: CONFIG %h", data));
      core_reset(CORE_RESET_CYCLES, "reset before a read of ID");
      access_after_reset(1'b0, ADDR_ID, 32'h0, data, "read of ID after a core reset");
      if (data !== ID_VALUE)
        fail($sformatf("read raised in the first cycle after a core reset: ID %h", data));
      expect_status(ST_AFTER_RESET, 32'h0, "after accesses raised right after core resets");
    endtask

    // rst_reg_n alone in a sweep, in a dump with a waiting read, and held through
    task test_reset_reg();
      logic [31:0] previous;
      logic [31:0] written;
      logic [31:0] data;
      logic [127:0] word;
      longint seen;
      start_watchdog(400);
      bring_up(20, 6);
      load_case("accum");
      apply_config();
      power_up("power-up");

      // Reset in a sweep, dropping a write
      start_sweep("sweep with a reg reset");
      previous = config_expect;
      written = config_expect ^ 32'h0000_0113;
      beats_done = 1'b0;
      fork
        send_sweep(0, 2, 0);
        begin
          wait_beats(700);
          fork
            reg_write(ADDR_CONFIG, written);
            begin
              wait (reg_req === 1'b1);
              repeat (2) @(negedge clk_reg);
              reg_reset(6, "reg reset in a sweep");
            end
          join
          if (!host_dropped)
            fail("write not dropped by rst_reg_n");
          reg_expect(ADDR_ID, ID_VALUE, "first access after rst_reg_n");
          reg_read(ADDR_CONFIG, data);
          if (data !== previous && data !== (written & CONFIG_MASK))
            fail($sformatf("CONFIG %h after a dropped write, neither %h nor %h", data, previous, written & CONFIG_MASK));
          reg_write(ADDR_CONFIG, previous);
          reg_expect(ADDR_CONFIG, previous, "CONFIG restored");
          poll_during_beats("sweep with a reg reset");
        end
      join
      wait_sweep_done("sweep with a reg reset");
      expect_dump(0);
      check_results(32, "sweep with a reg reset");

      // Reset while a snapshot read waits for the dump, then a write and its read back
      start_sweep("dump with a reg reset");
      beats_done = 1'b0;
      fork
        send_sweep(1, 2, 0);
        poll_during_beats("dump with a reg reset");
      join
      wait_dump(seen, "dump with a reg reset");
      fork
        read_snapshot_word(3, 255, word, SNAPSHOT_CYCLES);
        begin
          wait (reg_req === 1'b1);
          repeat (10) @(negedge clk_reg);
          reg_reset(REG_RESET_CYCLES, "reg reset with a waiting read");
        end
      join
      if (!host_dropped)
        fail("snapshot read not dropped by rst_reg_n");
      written = previous ^ 32'h0000_0015;
      reg_write(ADDR_CONFIG, written);
      reg_expect(ADDR_CONFIG, written & CONFIG_MASK, "write after the reg reset");
      expect_status(ST_STATE, ST_ON | ST_DUMP, "dump after the reg reset");
      reg_write(ADDR_CONFIG, previous);
      wait_sweep_done("dump with a reg reset", seen);
      expect_dump(1);
      check_results(32, "dump with a reg reset");

      // A request held through the reset is answered after it
      written = previous ^ 32'h0000_0007;
      host_hold = 1'b1;
      fork
        reg_write(ADDR_CONFIG, written, ACCESS_CYCLES + 32);
        begin
          wait (reg_req === 1'b1);
          repeat (3) @(negedge clk_reg);
          reg_reset(REG_RESET_CYCLES, "reg reset with the request held");
        end
      join
      host_hold = 1'b0;
      reg_expect(ADDR_CONFIG, written & CONFIG_MASK, "write held through the reg reset");
      reg_write(ADDR_CONFIG, previous);

      // Reset while idle leaves the core alone
      reg_reset(REG_RESET_CYCLES, "reg reset while idle");
      expect_idle(1'b1, "after the idle reg reset");
      expect_counters("after the idle reg reset");

      // Accesses raised in the first clk_reg cycle after a reg reset
      reg_reset(REG_RESET_CYCLES, "reg reset before a read");
      access_after_reset(1'b0, ADDR_CONFIG, 32'h0, data, "read after a reg reset");
      if (data !== previous)
        fail($sformatf("read raised in the first cycle after a reg reset: CONFIG %h, expected %h", data, previous));
      written = previous ^ 32'h0000_0009;
      reg_reset(REG_RESET_CYCLES, "reg reset before a write");
      access_after_reset(1'b1, ADDR_CONFIG, written, data, "write after a reg reset");
      reg_expect(ADDR_CONFIG, written & CONFIG_MASK, "write raised in the first cycle after a reg reset");
      reg_write(ADDR_CONFIG, previous);

      // START raised in the first cycle after a reg reset is taken once: a second one would be refused
      reg_reset(REG_RESET_CYCLES, "reg reset before START");
      access_after_reset(1'b1, ADDR_CMD, CMD_START, data, "START after a reg reset");
      sweep_accum = config_expect[8];
      expect_status(ST_STATE | ST_SNAP_VALID, ST_ON | ST_SWEEP | (snap_valid_expect ? ST_SNAP_VALID : 32'h0),
                    "START raised in the first cycle after a reg reset");
      reg_expect(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after a START raised after a reg reset");
      beats_done = 1'b0;
      fork
        send_sweep(0, 3, 0);
        poll_during_beats("sweep after the reg resets");
      join
      wait_sweep_done("sweep after the reg resets");
      expect_dump(0);
      check_results(16, "sweep after the reg resets");
    endtask

    // Reads whose values no reset changes, until traffic_stop is set
    task safe_traffic(input string where);
      logic [15:0] addr;
      logic [31:0] data;
      logic [31:0] expected;
      int choice;
      while (!traffic_stop) begin
        choice = random_below(3);
        if (choice == 0) begin
          addr = ADDR_ID;
          expected = ID_VALUE;
        end else if (choice == 1) begin
          choice = random_below(256);
          addr = case_cfg[choice][47:32];
          expected = case_cfg[choice][31:0];
        end else begin
          addr = 16'h0016 + 16'(random_below(16'hEA));
          expected = 32'h0;
        end
        reg_read(addr, data, ACCESS_CYCLES + 64);
        if (!host_dropped && data !== expected)
          fail($sformatf("%s: read of %h gave %h, expected %h", where, addr, data, expected));
        repeat (random_below(4)) @(negedge clk_reg);
      end
    endtask

    // Random traffic and random times for one reset at its minimum length
    task reset_in_traffic(input int kind, input int which, input string where);
      longint seen;
      int delay;
      start_sweep(where);
      beats_done = 1'b0;
      traffic_stop = 1'b0;
      delay = random_below(case_frames * 512 - 64);
      fork
        send_sweep(0, 2, 0);
        safe_traffic(where);
        begin
          if (kind == 0) begin
            wait_beats(delay);
          end else begin
            wait_beats_done();
            wait_dump(seen, where);
            repeat (random_below(900)) @(posedge clk_core);
          end
          if (which == 0)
            core_reset(CORE_RESET_CYCLES, where);
          else if (which == 1)
            reg_reset(REG_RESET_CYCLES, where);
          else
            both_resets(where);
          traffic_stop = 1'b1;
        end
      join
      if (which == 1) begin
        wait_sweep_done(where, kind == 0 ? -1 : seen);
        expect_dump(0);
        check_results(16, where);
      end else begin
        expect_status(ST_AFTER_RESET, 32'h0, {where, ", after the reset"});
        check_reset_values(1'b1, {where, ", after the reset"});
        wait (pwr_ack === 1'b0);
        apply_config();
        power_up(where);
      end
    endtask

    task test_reset_min();
      logic acked;
      int lets_acked = 0;
      logic [31:0] previous;
      logic [31:0] written;
      logic [31:0] data;
      logic dropped;
      int outcome;
      int outcomes [2] = '{0, 0};
      int drops = 0;
      int span;
      int which;
      int kind;
      string name;
      start_watchdog(600);
      bring_up(CORE_RESET_CYCLES, REG_RESET_CYCLES);
      load_case("accum");
      apply_config();

      // Core reset in power-up before pwr_ack rises: the request must be completed first
      command(CMD_POWER_UP);
      while (pwr_req !== 1'b1)
        @(negedge clk_reg);
      repeat (random_below(pwr_up_cycles / 2)) @(negedge clk_reg);
      if (pwr_ack !== 1'b0)
        fail("pwr_ack rose before the reset in power-up");
      core_reset(CORE_RESET_CYCLES, "reset in power-up");
      wait (pwr_ack === 1'b1);
      expect_pwr_req_low(LOSS_REG_CYCLES + 4, "request after the reset in power-up");
      expect_status(ST_ON | ST_SWEEP | ST_DUMP | ST_SNAP_VALID, 32'h0, "after the reset in power-up");
      wait (pwr_ack === 1'b0);
      apply_config();
      power_up("power-up after the reset in power-up");

      // Each reset, alone and together, in random traffic at a random time
      for (int i = 0; i < 6; i++) begin
        which = (i + 1) % 3;
        kind = random_below(2);
        if (which == 0)
          name = "core reset";
        else if (which == 1)
          name = "reg reset";
        else
          name = "both resets";
        if (kind == 0)
          name = {name, " in a sweep"};
        else
          name = {name, " in a dump"};
        reset_in_traffic(kind, which, name);
      end

      // A reset in each cycle of one register transfer. The slices stay off.
      core_reset(CORE_RESET_CYCLES, "slices off for the transfer scan");
      wait (pwr_ack === 1'b0);
      span = int'(8.0 * 4.0 / core_period) + 4;
      previous = 32'h0;
      config_expect = '0;
      for (int offset = 0; offset < span; offset++) begin
        written = (random32() & CONFIG_MASK) | 32'h1;
        fork
          reg_write(ADDR_CONFIG, written);
          begin
            wait (reg_req === 1'b1);
            repeat (offset) @(posedge clk_core);
            reg_reset(REG_RESET_CYCLES, $sformatf("reg reset %0d cycles into a write", offset));
          end
        join
        dropped = host_dropped;
        if (dropped)
          drops++;
        reg_read(ADDR_CONFIG, data);
        if (data !== previous && data !== written)
          fail($sformatf("reg reset %0d cycles into a write: CONFIG %h, neither %h nor %h", offset, data, previous, written));
        else if (!dropped && data !== written)
          fail($sformatf("reg reset %0d cycles after an acknowledged write: CONFIG %h", offset, data));
        previous = random32() & CONFIG_MASK;
        reg_write(ADDR_CONFIG, previous);
        reg_expect(ADDR_CONFIG, previous, $sformatf("write after the reg reset at %0d", offset));
      end
      note($sformatf("reg reset scan: %0d of %0d writes dropped", drops, span));
      for (int offset = 0; offset < span; offset++) begin
        written = (random32() & CONFIG_MASK) | 32'h1;
        host_hold = 1'b1;
        fork
          reg_write(ADDR_CONFIG, written, ACCESS_CYCLES + 32);
          begin
            wait (reg_req === 1'b1);
            repeat (offset) @(posedge clk_core);
            core_reset(CORE_RESET_CYCLES, $sformatf("core reset %0d cycles into a write", offset));
          end
        join
        host_hold = 1'b0;
        check_write_through_core_reset(written, $sformatf("core reset %0d cycles into a write", offset), outcome);
        outcomes[outcome]++;
        reg_expect(ADDR_ID, ID_VALUE, "read after a core reset in a write");
      end
      note($sformatf("core reset scan: %0d writes acknowledged before the reset, %0d after it", outcomes[0],
                     outcomes[1]));
      for (int offset = 0; offset < span; offset++) begin
        write_let_go((random32() & CONFIG_MASK) | 32'h1, offset, CORE_RESET_CYCLES, 1,
                     $sformatf("core reset %0d cycles after the capture edge of a write let go", offset), acked);
        if (acked)
          lets_acked++;
      end
      note($sformatf("core reset scan with the write let go: %0d of %0d acknowledged before the reset", lets_acked,
                     span));
      for (int offset = 0; offset < span; offset++) begin
        reg_write(ADDR_CONFIG, 32'h0000_0101);
        fork
          reg_read(ADDR_CONFIG, data);
          begin
            wait (reg_req === 1'b1);
            repeat (offset) @(posedge clk_core);
            both_resets($sformatf("both resets %0d cycles into a read", offset));
          end
        join
        reg_expect(ADDR_CONFIG, 32'h0, "CONFIG after both resets");
        expect_status(ST_AFTER_RESET, 32'h0, "after both resets in a read");
      end

      // The block still works
      wait (pwr_ack === 1'b0);
      apply_config();
      power_up("final power-up");
      run_sweep(0, 1, 0, 32, "final sweep");
    endtask

    // Back-to-back beats are counted and dropped, and leave the sweep unchanged
    task test_protocol();
      longint seen;
      start_watchdog(600);
      bring_up(20, 6);
      load_case("accum");
      apply_config();
      power_up("power-up");

      // Three beats in a row with no sweep: two errors
      @(negedge clk_core);
      bus.smp_valid <= 1'b1;
      repeat (2) begin
        @(negedge clk_core);
        count_protocol_error();
      end
      @(negedge clk_core);
      bus.smp_valid <= 1'b0;
      expect_counters("three beats in a row");
      expect_idle(1'b1, "three beats in a row");
      clear_sticky();
      expect_counters("after CLEAR");
      send_idle_beats(40);
      expect_counters("spaced beats with no sweep");

      // A sweep with injected beats, then more of them while it is processed
      run_sweep(0, 2, 48, 64, "sweep with injected beats");
      note($sformatf("%0d protocol errors injected", injected));
      start_sweep("second sweep with injected beats");
      beats_done = 1'b0;
      fork
        send_sweep(1, 1, 24);
        poll_during_beats("second sweep with injected beats");
      join
      @(negedge clk_core);
      bus.smp_valid <= 1'b1;
      @(negedge clk_core);
      count_protocol_error();
      @(negedge clk_core);
      bus.smp_valid <= 1'b0;
      send_idle_beats(20);
      wait_sweep_done("second sweep with injected beats");
      expect_dump(1);
      check_results(64, "second sweep with injected beats");

      // The counter saturates
      clear_sticky();
      @(negedge clk_core);
      bus.smp_valid <= 1'b1;
      repeat (65540) begin
        @(negedge clk_core);
        bus.smp_data <= {random32(), random32()};
        count_protocol_error();
      end
      @(negedge clk_core);
      bus.smp_valid <= 1'b0;
      expect_counters("saturated count");
      clear_sticky();
      expect_counters("count cleared");
    endtask

    // Register map, window, command outcomes and refusals
    task test_host();
      logic [31:0] data;
      logic [31:0] cycles;
      logic [31:0] status;
      logic [127:0] word;
      logic [15:0] addr;
      longint seen;
      longint since;
      int mismatches;
      int attempts;
      int control_latency;
      logic [31:0] status_in_dump;
      logic [15:0] unused [18] = '{16'h000A, 16'h000B, 16'h000C, 16'h000F, 16'h0016, 16'h0017, 16'h001F, 16'h0020,
                                   16'h0080, 16'h00FF, 16'h0200, 16'h0400, 16'h0800, 16'h0FFF, 16'h2000, 16'h4000,
                                   16'h8000, 16'hFFFF};
      logic [15:0] writable [8] = '{ADDR_CONFIG, ADDR_FRAMES, ADDR_A_NOM0, ADDR_A_NOM1, ADDR_FREQ0, ADDR_FREQ1,
                                    ADDR_PHASE0_0, ADDR_PHASE0_1};
      logic [15:0] read_only [7] = '{ADDR_ID, ADDR_STATUS, ADDR_SWEEP_COUNT, ADDR_PROTO_COUNT, ADDR_FRAME_COUNT,
                                     ADDR_SNAP_FLAGS, ADDR_FRAME_CYCLES};
      logic [31:0] bad_frames [9] = '{32'h0, 32'h2, 32'h3, 32'h5, 32'h6, 32'h1_0001, 32'h1_0004, 32'h1_FFFC, 32'hFFFF_FFFF};
      start_watchdog(600);
      bring_up(20, 6);

      // Reset values and writable bits
      check_reset_values(1'b1, "reset values");
      foreach (writable[i]) begin
        addr = writable[i];
        reg_write(addr, 32'hFFFF_FFFF);
        reg_expect(addr, register_mask(addr), "all ones");
        reg_write(addr, 32'hA5C3_5A3C);
        reg_expect(addr, 32'hA5C3_5A3C & register_mask(addr), "pattern");
        reg_write(addr, 32'h5A3C_A5C3);
        reg_expect(addr, 32'h5A3C_A5C3 & register_mask(addr), "inverse pattern");
        reg_write(addr, addr == ADDR_FRAMES ? 32'd4 : 32'h0);
      end
      foreach (read_only[i]) begin
        reg_write(read_only[i], 32'hFFFF_FFFF);
      end
      command(32'hFFFF_FFF0);
      command(32'h0);
      check_reset_values(1'b1, "read-only registers written");
      expect_status(ST_AFTER_RESET, 32'h0, "read-only registers written");

      // Unused addresses
      foreach (unused[i]) begin
        reg_write(unused[i], 32'hFFFF_FFFF);
        reg_expect(unused[i], 32'h0, $sformatf("unused address %h", unused[i]));
      end
      check_reset_values(1'b1, "unused addresses written");
      expect_status(ST_AFTER_RESET, 32'h0, "unused addresses written");

      // Window words at both ends and between
      for (int j = 0; j < 256; j += 17) begin
        reg_write(ADDR_WINDOW + 16'(j), {16'(j * 97), 16'(~j * 31)});
      end
      for (int j = 0; j < 256; j += 17) begin
        reg_expect(ADDR_WINDOW + 16'(j), {16'(j * 97), 16'(~j * 31)}, "window word");
      end

      // Inputs moved after the capture edge leave the access as captured
      reg_write(ADDR_A_NOM0, 32'h0_1234);
      reg_write(ADDR_A_NOM1, 32'h1_0FED);
      access_moved(1'b1, ADDR_A_NOM0, 32'h0_5A5A, 1'b0, ADDR_A_NOM1, 32'h1_7777, data, "write moved to a read");
      if (data !== 32'h0)
        fail($sformatf("write moved to a read after the capture edge: reg_rdata %h", data));
      reg_expect(ADDR_A_NOM0, 32'h0_5A5A, "write moved to a read after the capture edge");
      reg_expect(ADDR_A_NOM1, 32'h1_0FED, "register named after the capture edge of a write");
      access_moved(1'b0, ADDR_A_NOM1, 32'hFFFF_FFFF, 1'b1, ADDR_A_NOM0, 32'h0_3C3C, data, "read moved to a write");
      if (data !== 32'h1_0FED)
        fail($sformatf("read moved to a write after the capture edge: reg_rdata %h, expected 10fed", data));
      reg_expect(ADDR_A_NOM0, 32'h0_5A5A, "register named after the capture edge of a read");
      access_moved(1'b0, ADDR_A_NOM0, 32'h0, 1'b0, ADDR_ID, 32'h0, data, "read with its address moved");
      if (data !== 32'h0_5A5A)
        fail($sformatf("read with its address moved after the capture edge: reg_rdata %h, expected 05a5a", data));
      access_moved(1'b1, ADDR_WINDOW + 16'd5, 32'hC0DE_0005, 1'b1, ADDR_WINDOW + 16'd6, 32'hBAD0_0006, data,
                   "window write with its address and data moved");
      reg_write(ADDR_WINDOW + 16'd6, 32'h1357_9BDF);
      access_moved(1'b1, ADDR_WINDOW + 16'd6, 32'h0000_0006, 1'b1, ADDR_WINDOW + 16'd5, 32'hBAD1_0005, data,
                   "second window write with its address and data moved");
      reg_expect(ADDR_WINDOW + 16'd5, 32'hC0DE_0005, "window word written before its neighbour");
      access_moved(1'b0, ADDR_WINDOW + 16'd6, 32'h0, 1'b1, ADDR_WINDOW + 16'd5, 32'hBAD2_0005, data,
                   "window read moved to a write");
      if (data !== 32'h0000_0006)
        fail($sformatf("window read moved after the capture edge: reg_rdata %h, expected 00000006", data));
      reg_expect(ADDR_WINDOW + 16'd5, 32'hC0DE_0005, "window word named after the capture edge of a read");
      reg_write(ADDR_A_NOM0, 32'h0);
      reg_write(ADDR_A_NOM1, 32'h0);

      // Commands with the slices off
      refused_start("START with the slices off");
      command(CMD_POWER_DOWN);
      expect_idle(1'b0, "POWER_DOWN with the slices off");
      clear_sticky();
      expect_idle(1'b0, "CLEAR");
      load_case("accum");
      apply_config();

      // POWER_UP with START in one write: the power-up is taken, the start refused
      since = reg_cycles;
      command(CMD_POWER_UP | CMD_START);
      set_sticky(STICKY_START_REFUSED);
      expect_status(ST_STATE, ST_PWR_BUSY, "POWER_UP with START");
      refused_start("START in power-up");
      command(CMD_POWER_DOWN);
      command(CMD_POWER_UP);
      expect_status(ST_STATE, ST_PWR_BUSY, "POWER_DOWN and POWER_UP in power-up");
      wait_on(since, "power-up with commands in it");
      clear_sticky();

      // Invalid frame counts
      foreach (bad_frames[i]) begin
        reg_write(ADDR_FRAMES, bad_frames[i]);
        reg_expect(ADDR_FRAMES, bad_frames[i] & FRAMES_MASK, "invalid FRAMES");
        refused_start($sformatf("START with FRAMES %h", bad_frames[i] & FRAMES_MASK));
        clear_sticky();
      end
      reg_write(ADDR_FRAMES, 32'(case_frames));
      expect_idle(1'b1, "after invalid frame counts");

      // Sweep with host traffic: window, CONFIG, refused commands and STARTs around the last beat
      start_sweep("sweep with host traffic");
      beats_done = 1'b0;
      fork
        send_sweep(0, 2, 0);
        begin
          // The data path has priority on the window macro, so a host access waits at most two
          // clk_core cycles, under one clk_reg cycle more than a control register
          reg_expect(ADDR_ID, ID_VALUE, "ID in a sweep");
          control_latency = host_latency;
          for (int i = 0; i < case_cfg_count; i += 29) begin
            addr = case_cfg[i][47:32];
            if (addr >= ADDR_WINDOW && addr < ADDR_WINDOW + 16'h100) begin
              reg_expect(addr, case_cfg[i][31:0], "window read in a sweep");
              if (host_latency > control_latency + 1)
                fail($sformatf("window read in a sweep took %0d clk_reg cycles, a register %0d", host_latency,
                               control_latency));
              reg_write(addr, case_cfg[i][31:0]);
              if (host_latency > control_latency + 1)
                fail($sformatf("window write in a sweep took %0d clk_reg cycles, a register %0d", host_latency,
                               control_latency));
            end
          end
          note($sformatf("window accesses in a sweep checked against %0d clk_reg cycles", control_latency));
          reg_write(ADDR_CONFIG, config_expect ^ 32'h0000_0107);
          refused_start("START in a sweep");
          command(CMD_POWER_DOWN);
          set_sticky(STICKY_PDOWN_REFUSED);
          expect_status(ST_STATE, ST_ON | ST_SWEEP, "POWER_DOWN in a sweep");
          command(CMD_POWER_UP);
          expect_status(ST_STATE, ST_ON | ST_SWEEP, "POWER_UP in a sweep");
          command(CMD_CLEAR | CMD_START);
          sticky_expect = '0;
          set_sticky(STICKY_START_REFUSED);
          expect_status(ST_STATE, ST_ON | ST_SWEEP, "CLEAR with START in a sweep");
          wait_beats(case_frames * 512 - 16);

          // STARTs back to back from before the last beat into the dump
          seen = -1;
          attempts = 0;
          while (seen < 0 || attempts < 6) begin
            command(CMD_START);
            read_status(status, "START around the last beat");
            if ((status & (ST_ON | ST_PWR_BUSY)) !== ST_ON)
              fail($sformatf("STATUS %h around the last beat", status));
            if (status[3] === 1'b1 && seen < 0)
              seen = core_cycles;
            if (seen >= 0)
              attempts++;
            if (status[2] !== 1'b1 && status[3] !== 1'b1) begin
              fail("sweep and dump over while STARTs were sent");
              break;
            end
          end
          command(CMD_POWER_DOWN);
          set_sticky(STICKY_PDOWN_REFUSED);
          expect_status(ST_STATE, ST_ON | ST_DUMP, "POWER_DOWN in a dump");
        end
      join
      wait_sweep_done("sweep with host traffic", seen);
      expect_dump(0);
      check_results(32, "sweep with host traffic");
      reg_expect(ADDR_CONFIG, (config_expect), "CONFIG written in the sweep");

      // A refused START leaves the frame counters alone
      reg_read(ADDR_FRAME_CYCLES, cycles);
      if (longint'(cycles) < FRAME_MIN_CYCLES || longint'(cycles) > FRAME_MAX_CYCLES)
        fail($sformatf("FRAME_CYCLES %0d", cycles));
      reg_write(ADDR_FRAMES, 32'h3);
      refused_start("START with 3 frames after a sweep");
      reg_expect(ADDR_FRAME_CYCLES, cycles, "FRAME_CYCLES after a refused START");
      reg_expect(ADDR_FRAME_COUNT, 32'(case_frames), "FRAME_COUNT after a refused START");
      reg_write(ADDR_FRAMES, 32'(case_frames));
      for (int i = 0; i < case_cfg_count; i++)
        if (case_cfg[i][47:32] == ADDR_CONFIG)
          reg_write(ADDR_CONFIG, case_cfg[i][31:0]);

      // Snapshot writes are ignored
      for (int w = 0; w < 4; w++)
        reg_write(ADDR_SNAPSHOT + 16'h0C00 + 16'(4 * 255 + w), 32'hFFFF_FFFF);
      reg_write(ADDR_SNAPSHOT, 32'h1234_5678);
      mismatches = 0;
      check_bin(3, 255, mismatches, "snapshot after writes");
      check_bin(0, 0, mismatches, "snapshot after writes");

      // CLEAR with START, and a snapshot read that must wait for the dump
      command(CMD_CLEAR | CMD_START);
      sticky_expect = '0;
      proto_count_expect = 0;
      sweep_accum = config_expect[8];
      expect_status(ST_STATE, ST_ON | ST_SWEEP, "CLEAR with START");
      beats_done = 1'b0;
      fork
        send_sweep(1, 3, 0);
        poll_during_beats("sweep with a waiting read");
      join
      wait_dump(seen, "sweep with a waiting read");
      refused_start("START in a dump");

      // A register read in a dump is answered at once; only the snapshot waits
      read_status(status_in_dump, "STATUS in a dump");
      if ((status_in_dump & ST_DUMP) == '0)
        fail("a STATUS read in a dump was held until the dump ended");
      since = reg_cycles;
      read_snapshot_word(3, 255, word, SNAPSHOT_CYCLES);
      if (reg_cycles - since < (DUMP_MIN_CYCLES / 2) / 4)
        fail($sformatf("snapshot read in a dump took only %0d clk_reg cycles", reg_cycles - since));
      wait_sweep_done("sweep with a waiting read", seen);
      expect_dump(1);
      if (word !== snap_model[3 * 256 + 255])
        fail($sformatf("snapshot read in a dump gave %h, expected %h", word, snap_model[3 * 256 + 255]));
      check_results(16, "sweep with a waiting read");

      // All four commands in one write: power-down taken, power-up ignored, start refused
      since = reg_cycles;
      command(CMD_CLEAR | CMD_POWER_DOWN | CMD_POWER_UP | CMD_START);
      sticky_expect = '0;
      set_sticky(STICKY_START_REFUSED);
      expect_status(ST_STATE, ST_PWR_BUSY, "all four commands");
      do
        read_status(status, "power-down from all four commands");
      while (status[1] === 1'b1 && reg_cycles - since < longint'(pwr_down_cycles) + 400);
      expect_idle(1'b0, "after all four commands");
      if (pwr_req !== 1'b0 || pwr_ack !== 1'b0)
        fail("slices not powered down by all four commands");

      // POWER_DOWN with POWER_UP while off: the power-up is taken
      since = reg_cycles;
      command(CMD_POWER_DOWN | CMD_POWER_UP);
      expect_status(ST_STATE | ST_PDOWN_REFUSED, ST_PWR_BUSY, "POWER_DOWN with POWER_UP while off");
      wait_on(since, "POWER_DOWN with POWER_UP");

      // POWER_DOWN with START while on: the start is refused
      command(CMD_POWER_DOWN | CMD_START);
      set_sticky(STICKY_START_REFUSED);
      expect_status(ST_STATE, ST_PWR_BUSY, "POWER_DOWN with START");
      do
        read_status(status, "power-down with START");
      while (status[1] === 1'b1);
      expect_idle(1'b0, "after POWER_DOWN with START");
      expect_counters("host end");

      // test_mode holds pwr_req high with the controller frozen
      pwr_enable = 1'b0;
      @(negedge clk_reg);
      #(1.0);
      bus.test_mode = 1'b1;
      #(0.1);
      if (pwr_req !== 1'b1)
        fail($sformatf("pwr_req %b as test_mode rose", pwr_req));
      reg_expect(ADDR_ID, ID_VALUE, "ID in test_mode with the reset synchronizers bypassed");
      #(1.0);
      bus.test_mode = 1'b0;
      repeat (4) @(negedge clk_reg);
      if (pwr_req !== 1'b0)
        fail($sformatf("pwr_req %b after test_mode", pwr_req));
      pwr_enable = 1'b1;

`ifdef XSP_RTL_PROBES
      clamp_enables();
`endif
    endtask

`ifdef XSP_RTL_PROBES

    // Move test_mode and scan_en at falling edges of clk_core
    task drive_test_pins(input logic mode, input logic shift);
      @(negedge clk_core);
      bus.test_mode = mode;
      scan_en_request = shift;
      repeat (2) @(negedge clk_core);
    endtask

    task step_test_pins(input string where);
      for (int setting = 0; setting < 4; setting++) begin
        drive_test_pins(setting[1], setting[0]);
        repeat (8) @(negedge clk_core);
      end
      drive_test_pins(1'b0, 1'b0);
      note($sformatf("%s: test_mode and scan_en stepped", where));
    endtask

    // Clamp enables under every value of test_mode, scan_en and pwr_ack, with the slices off and on
    task clamp_enables();
      longint edges_before [16];
      string counts;
      int cycles;
      edges_before = iso_edges;

      // Slices off, pwr_ack low. The controller is frozen, because test_mode holds pwr_req high.
      pwr_enable = 1'b0;
      step_test_pins("slices off, pwr_ack low");

      // Slices off, pwr_ack high: the controller answers the request that test_mode holds
      drive_test_pins(1'b1, 1'b0);
      pwr_enable = 1'b1;
      cycles = 0;
      while (pwr_ack !== 1'b1 && cycles < pwr_up_cycles + 64) begin
        @(negedge clk_reg);
        cycles++;
      end
      if (pwr_ack !== 1'b1)
        fail("clamp phase: pwr_ack did not rise for test_mode");
      pwr_enable = 1'b0;
      step_test_pins("slices off, pwr_ack high");

      // Let pwr_ack fall again with the slices still off
      pwr_enable = 1'b1;
      cycles = 0;
      while (pwr_ack !== 1'b0 && cycles < pwr_down_cycles + 64) begin
        @(negedge clk_reg);
        cycles++;
      end
      if (pwr_ack !== 1'b0)
        fail("clamp phase: pwr_ack did not fall after test_mode");
      expect_idle(1'b0, "after test_mode with the slices off");

      // Slices on, pwr_ack high
      power_up("power-up for the clamp phase");
      step_test_pins("slices on, pwr_ack high");

      // Slices on, pwr_ack low: a loss under each value, seen until the sequencer isolates
      for (int setting = 0; setting < 4; setting++) begin
        drive_test_pins(setting[1], setting[0]);
        power_loss();
        set_sticky(STICKY_PWR_LOST);
        snap_valid_expect = 1'b0;
        drive_test_pins(1'b0, 1'b0);
        expect_pwr_req_low(LOSS_REG_CYCLES, "loss in the clamp phase");
        expect_idle(1'b0, "after a loss in the clamp phase");
        clear_sticky();
        power_up($sformatf("power-up after loss %0d in the clamp phase", setting));
      end

      // Every value of iso_q, test_mode, scan_en and pwr_ack must have met a clk_core edge
      counts = "";
      for (int i = 0; i < 16; i++) begin
        counts = {counts, $sformatf(" %b:%0d", 4'(i), iso_edges[i] - edges_before[i])};
        if (iso_edges[i] == edges_before[i])
          fail($sformatf("clamp phase: no clk_core edge with iso_q %b, test_mode %b, scan_en %b, pwr_ack %b", i[3],
                         i[2], i[1], i[0]));
      end
      note($sformatf("clamp phase: clk_core edges by iso_q, test_mode, scan_en, pwr_ack:%s", counts));

      // A core reset clears what the open clock gates left behind, then a sweep must still run
      core_reset(CORE_RESET_CYCLES, "reset after the clamp phase");
      expect_status(ST_AFTER_RESET, 32'h0, "after the clamp phase");
      check_reset_values(1'b1, "after the clamp phase");
      wait (pwr_ack === 1'b0);
      apply_config();
      power_up("power-up after the clamp phase");
      run_sweep(0, 2, 0, 16, "sweep after the clamp phase");
    endtask

    // Losses of pwr_ack against the frame timer, with the first synchronizer stage taking the fall
    // and missing it
    task test_frame_loss();
      start_watchdog(900);
      bring_up(20, 6);
      load_case("power_cycle");
      apply_config();
      power_up("power-up");
      frame_losses(-2, 3, 1'b0);
      frame_losses(-2, 3, 1'b1);
      sweep_after_losses("frame timer: sweep after the losses");
    endtask

    // Clamps in test_mode. With pwr_ack high, shift opens them and capture makes them follow the
    // copies. With pwr_ack low every clamp drives 0 through shift, capture and the edges of
    // test_mode and scan_en, with the copies at 0 and at 1.
    task test_clamps();
      string counts;
      start_watchdog(400);
      bring_up(20, 6);
      power_up("power-up for the test-mode clamps");
      pwr_enable = 1'b0;
      slices_forced = 1'b1;
      clamp_checks = 1'b1;

      // pwr_ack high: capture with the copies as the power-up left them, shift, then capture with
      // the copies at 1 and at 0
      drive_test_pins(1'b1, 1'b0);
      repeat (4) @(negedge clk_core);
      drive_test_pins(1'b1, 1'b1);
      copies_free = 1'b1;
      copy_value = 1'b1;
      copies_forced = 1'b1;
      repeat (8) @(negedge clk_core);
      drive_test_pins(1'b1, 1'b0);
      repeat (4) @(negedge clk_core);
      drive_test_pins(1'b1, 1'b1);
      copy_value = 1'b0;
      repeat (8) @(negedge clk_core);
      drive_test_pins(1'b1, 1'b0);
      repeat (4) @(negedge clk_core);

      // pwr_ack lost in shift with the copies at 0
      drive_test_pins(1'b1, 1'b1);
      power_loss();
      set_sticky(STICKY_PWR_LOST);
      snap_valid_expect = 1'b0;
      repeat (8) @(negedge clk_core);

      // Shift, capture and scan_en edges with the copies at 0, then at 1
      for (int value = 0; value < 2; value++) begin
        copy_value = value[0];
        drive_test_pins(1'b1, 1'b1);
        repeat (8) @(negedge clk_core);
        drive_test_pins(1'b1, 1'b0);
        repeat (4) @(negedge clk_core);
        for (int edge_count = 0; edge_count < 8; edge_count++)
          drive_test_pins(1'b1, edge_count[0]);
      end

      // Edges of test_mode, with the copies at 1 so that the clamps stay closed out of test_mode
      step_test_pins("pwr_ack low, copies at 1");
      drive_test_pins(1'b1, 1'b0);
      repeat (4) @(negedge clk_core);
      clamp_checks = 1'b0;

      // Every slice sampled in test_mode under each pwr_ack, scan_en and copy, and every clamp open
      // to both values of its slice output
      for (int n = 0; n < 4; n++) begin
        counts = "";
        for (int i = 0; i < 8; i++) begin
          counts = {counts, $sformatf(" %b:%0d", 3'(i), clamp_counts[n][i])};
          if (clamp_counts[n][i] == 0)
            fail($sformatf("slice %0d: no sample in test_mode with pwr_ack %b, scan_en %b, copy %b", n, i[2], i[1],
                           i[0]));
        end
        note($sformatf("slice %0d: test-mode samples by pwr_ack, scan_en, copy:%s", n, counts));
      end
      if (clamp_passed_one !== '1 || clamp_passed_zero !== '1)
        fail($sformatf("clamp case: %0d clamps never passed a 1 and %0d never a 0 while open",
                       $countones(~clamp_passed_one), $countones(~clamp_passed_zero)));

      // Let go of the slices and copies, reset, and run a sweep
      copies_forced = 1'b0;
      slices_forced = 1'b0;
      repeat (4) @(negedge clk_core);
      copies_free = 1'b0;
      drive_test_pins(1'b0, 1'b0);
      core_reset(CORE_RESET_CYCLES, "reset after the test-mode clamps");
      expect_status(ST_AFTER_RESET, 32'h0, "after the test-mode clamps");
      pwr_enable = 1'b1;
      load_case("accum");
      apply_config();
      power_up("power-up after the test-mode clamps");
      run_sweep(0, 2, 0, 16, "sweep after the test-mode clamps");
    endtask
`endif

    // Sweeps in test_mode with scan_en low and pwr_ack high, where the clamps must pass the slices
    // as in functional use, then the exit from test mode and a sweep after it. The slices must be
    // on with the case loaded. The task reads only pins and registers, so that it runs on a
    // flattened netlist as well.
    task test_mode_sweeps();
      // Raise test_mode with scan_en low and both resets high
      @(negedge clk_core);
      bus.test_mode = 1'b1;
      note("test_mode raised with the slices on");
      repeat (4) @(negedge clk_reg);
      if (pwr_req !== 1'b1 || pwr_ack !== 1'b1 || scan_en !== 1'b0)
        fail($sformatf("test_mode raised: pwr_req %b, pwr_ack %b, scan_en %b", pwr_req, pwr_ack, scan_en));
      expect_idle(1'b1, "test_mode raised with the slices on");
      expect_counters("test_mode raised with the slices on");

      // Both sweeps of the case, the second added to the first's snapshot
      for (int s = 0; s < case_sweeps; s++)
        run_sweep(s, 2, 0, 64, $sformatf("sweep %0d in test_mode", s));
      if (pwr_req !== 1'b1 || pwr_ack !== 1'b1)
        fail($sformatf("after the sweeps in test_mode: pwr_req %b, pwr_ack %b", pwr_req, pwr_ack));

      // The core reset powers the slices down, so the request falls once the resets are released
      leave_test_mode("leaving test_mode");
      expect_pwr_req_low(LOSS_REG_CYCLES, "request after test_mode");
      expect_status(ST_AFTER_RESET, 32'h0, "after test_mode");
      check_reset_values(1'b1, "after test_mode");
      wait (pwr_ack === 1'b0);

      // Functional use again
      apply_config();
      power_up("power-up after test_mode");
      run_sweep(0, 2, 0, 16, "sweep after test_mode");
    endtask

    // Leave test mode: scan_en low, both resets low for their minimum lengths with the clocks
    // running, test_mode low, then the resets released
    task leave_test_mode(input string where);
      if (scan_en !== 1'b0)
        fail($sformatf("%s: scan_en %b", where, scan_en));
      #(0.113);
      bus.rst_core_n = 1'b0;
      bus.rst_reg_n = 1'b0;
      core_reset_start = $realtime;
      expect_core_reset();
      note($sformatf("%s: both resets at their minimum length", where));
      fork
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
      join

      // Lower test_mode with the resets still low
      @(negedge clk_core);
      bus.test_mode = 1'b0;
      note($sformatf("%s: test_mode lowered", where));
      fork
        begin
          @(posedge clk_core);
          #(0.113);
          bus.rst_core_n = 1'b1;
        end
        begin
          @(posedge clk_reg);
          #(0.213);
          bus.rst_reg_n = 1'b1;
        end
      join
      core_reset_end = $realtime;
      core_reset_end_cycle = reg_cycles;
    endtask

    // Saturating cases, flags after power-down, and a maximum sweep aborted by a loss
    task test_saturate();
      start_watchdog(900);
      bring_up(20, 6);
      load_case("fullscale");
      apply_config();
      power_up("power-up");
      for (int s = 0; s < case_sweeps; s++)
        run_sweep(s, 3, 0, SNAP_WORDS, $sformatf("fullscale sweep %0d", s));
      load_case("saturate");
      apply_config();
      for (int s = 0; s < case_sweeps; s++)
        run_sweep(s, 3, 0, 32, $sformatf("saturate sweep %0d", s));
      load_case("saturate_imag");
      apply_config();
      for (int s = 0; s < case_sweeps; s++)
        run_sweep(s, 3, 0, SNAP_WORDS, $sformatf("saturate_imag sweep %0d", s));

      // Flags stay readable with the slices off
      power_down("power-down");
      expect_idle(1'b0, "flags with the slices off");
      expect_counters("flags with the slices off");
      check_snapshot(16, "snapshot with the slices off");

      // FRAMES = 65536 is taken, then aborted by a loss
      reg_write(ADDR_FRAMES, 32'h1_0000);
      reg_expect(ADDR_FRAMES, 32'h1_0000, "FRAMES 65536");
      power_up("power-up for 65536 frames");
      start_sweep("65536 frames");
      beats_done = 1'b0;
      fork
        send_beats(0, 4 * 512, 0, 0);
        poll_during_beats("65536 frames");
      join
      repeat (64) @(negedge clk_core);
      reg_expect(ADDR_FRAME_COUNT, 32'd4, "frames dealt of 65536");
      expect_status(ST_STATE, ST_ON | ST_SWEEP, "65536 frames");
      power_loss();
      set_sticky(STICKY_PWR_LOST);
      snap_valid_expect = 1'b0;
      expect_pwr_req_low(LOSS_REG_CYCLES, "loss in a 65536-frame sweep");
      send_idle_beats(16);
      expect_idle(1'b0, "after the loss");
      expect_counters("after the loss");
      reg_write(ADDR_FRAMES, 32'(case_frames));
    endtask

    // pwr_ack lost inside a core reset, with the slices on or with a power-up waiting for its
    // acknowledge. The request is held through the reset and stays high after it as a new request,
    // so the controller must answer it before a POWER_UP written right after the reset can complete.
    task loss_in_core_reset(input int cycles, input logic in_power_up, input string where);
      longint since;
      longint answer_cycle;
      logic lost;
      logic rose_in_reset;
      logic answered;
      int lows;
      int waited;

      // Bring the handshake to its phase
      if (in_power_up) begin
        power_up_command(where);
        waited = 0;
        do begin
          @(posedge clk_reg);
          waited++;
        end while (!(pwr_req === 1'b1 && pwr_ack === 1'b0 && pwr_count >= pwr_up_cycles - 1)
                   && waited < pwr_up_cycles + 200);
        if (pwr_req !== 1'b1 || pwr_ack !== 1'b0 || pwr_count < pwr_up_cycles - 1)
          fail($sformatf("%s: no power-up about to be acknowledged, pwr_req %b, pwr_ack %b, controller count %0d", where,
                         pwr_req, pwr_ack, pwr_count));
      end else begin
        expect_status(ST_STATE | ST_PWR_LOST, ST_ON, {where, ", before the reset"});
        if (pwr_req !== 1'b1 || pwr_ack !== 1'b1)
          fail($sformatf("%s: slices on with pwr_req %b, pwr_ack %b", where, pwr_req, pwr_ack));
      end

      // Reset with the loss inside it, then POWER_UP at once
      lost = 1'b0;
      rose_in_reset = 1'b0;
      lows = 0;
      fork
        begin
          core_reset(cycles, where);
          since = reg_cycles;
          power_up_command({where, ", POWER_UP right after the reset"});
        end
        begin
          wait (rst_core_n === 1'b0);
          if (in_power_up) begin
            wait (pwr_ack === 1'b1 || rst_core_n === 1'b1);
            rose_in_reset = pwr_ack === 1'b1 && rst_core_n === 1'b0;
          end
          @(posedge clk_reg);
          #(0.1);
          pwr_loss_request = 1'b1;
          @(negedge clk_reg);
          #(0.01);
          if (pwr_ack !== 1'b0 || rst_core_n !== 1'b0)
            fail($sformatf("%s: loss not inside the reset, pwr_ack %b, rst_core_n %b", where, pwr_ack, rst_core_n));
          else
            note($sformatf("%s: pwr_ack dropped inside the reset at clk_reg cycle %0d", where, loss_cycle));
          lost = 1'b1;
        end

        // Watch pwr_req from the reset until the controller answers it
        begin
          wait (rst_core_n === 1'b0);
          waited = 0;
          while (!(lost && pwr_ack === 1'b1) && waited < LOSS_ANSWER_CYCLES + pwr_up_cycles + 64) begin
            @(negedge clk_reg);
            waited++;
            if (pwr_req !== 1'b1)
              lows++;
          end
        end
      join

      // Check the held request
      answered = lost && pwr_ack === 1'b1 && ack_rise_cycle > loss_cycle;
      answer_cycle = ack_rise_cycle;
      if (in_power_up && !rose_in_reset)
        fail($sformatf("%s: pwr_ack did not rise inside the reset", where));
      if (lows > 0) begin
        fail($sformatf("%s: request not held, pwr_req low in %0d clk_reg cycles from the reset to the next pwr_ack",
                       where, lows));
      end else if (!answered) begin
        fail($sformatf("%s: pwr_ack not raised again after the loss, pwr_req %b, pwr_ack %b", where, pwr_req, pwr_ack));
      end else begin
        note($sformatf("%s: held request answered, pwr_ack rose %0d clk_reg cycles after the loss", where,
                       answer_cycle - loss_cycle));
        expect_pwr_req_low(LOSS_REG_CYCLES + 4, {where, ", held request after pwr_ack"});
        expect_status(ST_STATE | ST_PWR_LOST, ST_PWR_BUSY, {where, ", POWER_UP waiting for pwr_ack low"});
      end

      // POWER_UP completes with its own handshake, then a normal power-down
      wait_on(since, where);
      if (lows == 0 && answered && (ack_fall_cycle <= answer_cycle || ack_rise_cycle <= ack_fall_cycle))
        fail($sformatf("%s: ON without pwr_ack falling and rising again after the held request", where));
      expect_status(ST_STATE | ST_PWR_LOST, ST_ON, {where, ", on after the power-up"});
      power_down(where);
      expect_status(ST_STATE | ST_PWR_LOST, 32'h0, {where, ", after the power-down"});
    endtask

    // pwr_ack falls in a sweep, in a dump, in power-up, while idle and inside core resets
    task test_pwr_loss();
      logic [127:0] word;
      longint seen;
      longint since;
      start_watchdog(500);
      bring_up(20, 6);
      load_case("accum");
      apply_config();
      power_up("power-up");
      run_sweep(0, 2, 0, 16, "sweep before the losses");

      // Loss in a sweep
      start_sweep("sweep with a loss");
      beats_done = 1'b0;
      fork
        send_sweep(1, 2, 0);
        begin
          wait_beats(700);
          power_loss();
          set_sticky(STICKY_PWR_LOST);
          snap_valid_expect = 1'b0;
          expect_pwr_req_low(LOSS_REG_CYCLES, "loss in a sweep");
          expect_idle(1'b0, "after a loss in a sweep");
          expect_counters("after a loss in a sweep");
          refused_start("START after a loss");
        end
      join
      expect_idle(1'b0, "beats after a loss");
      clear_sticky();
      power_up("power-up after a loss in a sweep");

      // Loss in a dump, with a snapshot read waiting
      start_sweep("sweep with a loss in its dump");
      beats_done = 1'b0;
      fork
        send_sweep(0, 2, 0);
        poll_during_beats("sweep with a loss in its dump");
      join
      wait_dump(seen, "loss in a dump");
      fork
        read_snapshot_word(1, 200, word, SNAPSHOT_CYCLES);
        begin
          wait (reg_req === 1'b1);
          repeat (120) @(posedge clk_core);
          power_loss();
          set_sticky(STICKY_PWR_LOST);
          snap_valid_expect = 1'b0;
          snap_known = 1'b0;
          since = reg_cycles;
        end
      join
      if (reg_cycles - since > 3 * ACCESS_CYCLES)
        fail($sformatf("waiting read released %0d clk_reg cycles after the loss", reg_cycles - since));
      expect_pwr_req_low(LOSS_REG_CYCLES, "loss in a dump");
      expect_idle(1'b0, "after a loss in a dump");
      expect_counters("after a loss in a dump");

      // Loss in power-up, after pwr_ack rose and before ON
      clear_sticky();
      command(CMD_POWER_UP);
      wait (pwr_ack === 1'b1);
      repeat (random_below(int'(POWER_UP_MIN_CYCLES) - 16)) @(posedge clk_core);
      power_loss();
      set_sticky(STICKY_PWR_LOST);
      expect_pwr_req_low(LOSS_REG_CYCLES, "loss in power-up");
      expect_idle(1'b0, "after a loss in power-up");
      repeat (int'(POWER_UP_MAX_CYCLES)) @(posedge clk_core);
      expect_idle(1'b0, "long after a loss in power-up");

      // Power up again: the next dump must not add the aborted snapshot
      clear_sticky();
      power_up("power-up after a loss in a dump");
      run_sweep(1, 3, 0, 64, "sweep after the losses");

      // Loss with the slices on and idle
      power_loss();
      set_sticky(STICKY_PWR_LOST);
      snap_valid_expect = 1'b0;
      expect_pwr_req_low(LOSS_REG_CYCLES, "loss while idle");
      expect_idle(1'b0, "after a loss while idle");
      expect_counters("after a loss while idle");

      // Losses inside core resets, with the slices on and in power-up
      clear_sticky();
      power_up("power-up before a loss in a minimum core reset");
      loss_in_core_reset(CORE_RESET_CYCLES, 1'b0, "loss in a minimum core reset with the slices on");
      power_up("power-up before a loss in a long core reset");
      loss_in_core_reset(20, 1'b0, "loss in a 20-cycle core reset with the slices on");
      loss_in_core_reset(CORE_RESET_CYCLES, 1'b1, "loss in a minimum core reset in power-up");
      loss_in_core_reset(20, 1'b1, "loss in a 20-cycle core reset in power-up");

      // The slices still work
      apply_config();
      power_up("power-up after the losses in core resets");
      run_sweep(0, 2, 0, 16, "sweep after the losses in core resets");
    endtask

    // Slice-distinct frames, accumulation and carrier phase
    task test_cases();
      start_watchdog(600);
      bring_up(20, 6);
      load_case("accum");
      apply_config();
      power_up("power-up");
      for (int s = 0; s < case_sweeps; s++)
        run_sweep(s, 2, 0, 32, $sformatf("accum sweep %0d", s));
      load_case("distinct");
      apply_config();
      for (int s = 0; s < case_sweeps; s++)
        run_sweep(s, 3, 0, 64, $sformatf("distinct sweep %0d", s));
      load_case("phase");
      apply_config();
      for (int s = 0; s < case_sweeps; s++)
        run_sweep(s, 4, 0, 32, $sformatf("phase sweep %0d", s));
    endtask

    // Arithmetic of the data path for frames of one constant vector each, where the FFT leaves
    // only bin 0 and every sample's error adds up in it
    function longint rne(input longint value, input int shift);
      longint quotient;
      longint remainder;
      if (shift == 0)
        return value;
      quotient = value >>> shift;
      remainder = value - (quotient <<< shift);
      if (remainder > (64'sd1 <<< (shift - 1)) || (remainder == (64'sd1 <<< (shift - 1)) && quotient[0]))
        return quotient + 1;
      return quotient;
    endfunction

    function longint sat(input longint value, input int bits);
      longint high;
      high = (64'sd1 <<< (bits - 1)) - 1;
      if (value > high)
        return high;
      if (value < -high - 1)
        return -high - 1;
      return value;
    endfunction

    function void cordic(input logic [15:0] in_phase, input logic [15:0] quadrature,
                         output longint magnitude, output longint phase);
      longint x;
      longint y;
      longint z;
      longint x_shifted;
      longint y_shifted;
      longint angle;
      x = 4 * longint'($signed(in_phase));
      y = 4 * longint'($signed(quadrature));
      z = 0;
      if (x < 0) begin
        x = -x;
        y = -y;
        z = 64'sd1 <<< 19;
      end
      for (int i = 0; i < 16; i++) begin
        angle = longint'($floor(1048576.0 * $atan(2.0 ** (-i)) / (2.0 * 3.14159265358979323846) + 0.5));
        x_shifted = x >>> i;
        y_shifted = y >>> i;
        if (y >= 0) begin
          x = x + y_shifted;
          y = y - x_shifted;
          z = z + angle;
        end else begin
          x = x - y_shifted;
          y = y + x_shifted;
          z = z - angle;
        end
      end
      magnitude = x >>> 2;
      phase = ((z & 64'hF_FFFF) >> 4) & 64'hFFFF;
    endfunction

    // Fill the case arrays with a sweep of constant frames and its expected snapshot
    task make_constant_sweep(input int frames, input logic [15:0] window, input int shift,
                             input logic [16:0] a_nom [2], input logic [31:0] phase0 [2]);
      logic [63:0] beat;
      longint magnitude;
      longint phase;
      longint first_phase [2];
      longint am [2];
      longint pm [2];
      longint value;
      longint product [4];
      longint bank [4][4];
      logic overflow [4];
      logic [63:0] real_sum [4];
      for (int s = 0; s < 4; s++)
        overflow[s] = 1'b0;
      for (int f = 0; f < frames; f++) begin
        beat = {random32(), random32()};
        for (int i = 0; i < 512; i++)
          case_stim[f * 512 + i] = beat;
        for (int r = 0; r < 2; r++) begin
          cordic(beat[32 * r +: 16], beat[32 * r + 16 +: 16], magnitude, phase);
          if (f == 0)
            first_phase[r] = phase;
          am[r] = sat(magnitude - longint'(a_nom[r]), 16);
          value = (phase - ((first_phase[r] + longint'(phase0[r][31:16])) & 64'hFFFF)) & 64'hFFFF;
          pm[r] = value >= 32768 ? value - 65536 : value;
          am[r] = sat(rne(am[r] * longint'(window), 15), 16);
          pm[r] = sat(rne(pm[r] * longint'(window), 15), 16);
        end
        product[0] = am[0] * am[1];
        product[1] = pm[0] * pm[1];
        product[2] = am[0] * pm[1];
        product[3] = pm[0] * am[1];
        for (int p = 0; p < 4; p++) begin
          value = rne(product[p], shift);
          if (sat(value, 32) != value)
            overflow[f % 4] = 1'b1;
          value = sat(value, 32);
          if (f >= 4) begin
            value = bank[f % 4][p] + value;
            if (sat(value, 32) != value)
              overflow[f % 4] = 1'b1;
            value = sat(value, 32);
          end
          bank[f % 4][p] = value;
        end
      end

      // Bin 0 holds the real sums, everything else is zero
      for (int i = 0; i < SNAP_WORDS; i++)
        case_exp[i] = '0;
      for (int p = 0; p < 4; p++) begin
        real_sum[p] = 64'(bank[0][p]) + 64'(bank[1][p]) + 64'(bank[2][p]) + 64'(bank[3][p]);
        case_exp[p * 256] = {64'h0, real_sum[p]};
      end
      case_name = "constant frames";
      case_sweeps = 1;
      case_frames = frames;
      case_accum = 1'b0;
      case_meta[3] = {28'h0, overflow[3], overflow[2], overflow[1], overflow[0]};
    endtask

    // Constant frames with random vectors, nominal amplitudes, start phases, window and shift.
    // Sweep 4 saturates every bank, sweep 5 accumulates onto it and must keep its flags, and
    // sweep 6 replaces them.
    task test_constant();
      logic [16:0] a_nom [2];
      logic [31:0] phase0 [2];
      logic [15:0] window;
      logic accumulate;
      int shift;
      int mismatches;
      start_watchdog(600);
      bring_up(20, 6);
      power_up("power-up");
      for (int sweep = 0; sweep < 7; sweep++) begin
        window = sweep == 0 ? 16'h7FFF : 16'(32'h2000 + random_below(32'hE000));
        shift = random_below(16);
        accumulate = sweep == 5;
        for (int r = 0; r < 2; r++) begin
          a_nom[r] = 17'(random_below(60000));
          phase0[r] = random32();
        end
        if (sweep == 4) begin
          window = 16'h8000;
          shift = 0;
          a_nom[0] = 17'h1_FFFF;
          a_nom[1] = 17'h1_FFFF;
        end
        for (int j = 0; j < 256; j++)
          reg_write(ADDR_WINDOW + 16'(j), {window, window});
        reg_write(ADDR_A_NOM0, 32'(a_nom[0]));
        reg_write(ADDR_A_NOM1, 32'(a_nom[1]));
        reg_write(ADDR_FREQ0, 32'h0);
        reg_write(ADDR_FREQ1, 32'h0);
        reg_write(ADDR_PHASE0_0, phase0[0]);
        reg_write(ADDR_PHASE0_1, phase0[1]);
        reg_write(ADDR_CONFIG, 32'(shift) | (accumulate ? 32'h100 : 32'h0));
        reg_write(ADDR_FRAMES, 32'd8);
        make_constant_sweep(8, window, shift, a_nom, phase0);
        note($sformatf("constant sweep %0d: window %h, PROD_SHIFT %0d, A_NOM %h %h, overflow %h", sweep, window,
                       shift, a_nom[0], a_nom[1], case_meta[3][3:0]));
        run_sweep(0, sweep % 4, 0, 16, $sformatf("constant sweep %0d", sweep));
        mismatches = 0;
        for (int p = 1; p < 4; p++)
          check_bin(p, 0, mismatches, $sformatf("constant sweep %0d bin 0", sweep));
        if (sweep == 4 && flags_expect[3:0] != 4'hF)
          fail("constant sweep 4 does not saturate every slice");
      end
    endtask

    // Snapshot reads that meet the end of a dump, each just after a register read. A register read
    // must leave no snapshot read behind, so the snapshot word comes back whatever the offset.
    task test_dump_edge();
      logic [31:0] expected;
      logic [31:0] status;
      logic [15:0] addr;
      realtime start_time;
      realtime pair_ns;
      realtime target_ns;
      realtime raised;
      longint seen;
      int bin;
      int waited;
      int cycles;
      start_watchdog(900);
      bring_up(20, 6);
      load_case("phase");
      apply_config();
      reg_write(ADDR_CONFIG, config_expect & ~32'h100);
      power_up("dump edge");
      run_sweep(0, 0, 0, 4, "dump edge first sweep");

      // Pick a word of product 1 that differs from word 0 of AM-AM bin 1, which the address of
      // STATUS would select
      bin = 1;
      while (bin < 255 && snap_model[256 + bin][31:0] == snap_model[1][31:0])
        bin++;
      addr = ADDR_SNAPSHOT + 16'h0400 + 16'(4 * bin);
      expected = snap_model[256 + bin][31:0];

      // Time a STATUS read and a snapshot read back to back while idle
      raised = $realtime;
      read_status(status, "dump edge idle pair");
      reg_expect(addr, expected, "dump edge idle pair");
      pair_ns = host_ack_time - raised;

      // Time a snapshot read that waits for the end of the dump
      start_sweep("dump edge calibration");
      start_time = $realtime;
      send_sweep(0, 0, 0);
      wait_dump(seen, "dump edge calibration");
      reg_expect(addr, expected, "dump edge calibration", SNAPSHOT_CYCLES);
      target_ns = host_ack_time - start_time - pair_ns + 16.0;
      finish_edge_sweep("dump edge calibration");
      note($sformatf("dump edge: pair %0.1f ns, waiting read acknowledged %0.1f ns after START",
                     pair_ns, host_ack_time - start_time));

      // Move the dump's end across the pair one clk_core cycle at a time
      waited = 0;
      for (int delay = 0; delay < 32; delay++) begin
        start_sweep($sformatf("dump edge, beats %0d cycles late", delay));
        start_time = $realtime;
        fork
          begin
            repeat (delay) @(negedge clk_core);
            send_sweep(0, 0, 0);
          end
          begin
            while ($realtime - start_time < target_ns)
              @(negedge clk_reg);
            read_status(status, "dump edge pair");
            reg_expect(addr, expected, $sformatf("snapshot read at the dump's end, beats %0d cycles late", delay),
                       SNAPSHOT_CYCLES);
            if (host_latency > 8)
              waited++;
          end
        join
        finish_edge_sweep($sformatf("dump edge, beats %0d cycles late", delay));
      end
      note($sformatf("dump edge: %0d of 32 snapshot reads waited for the dump", waited));
      if (waited == 0 || waited == 32)
        fail("dump edge: the dump's end never fell between the reads of a pair");

      // Hold reg_req after reg_ack: reg_ack stays high and falls the cycle after reg_req drops
      @(negedge clk_reg);
      bus.reg_we <= 1'b0;
      bus.reg_addr <= ADDR_ID;
      bus.reg_req <= 1'b1;
      cycles = 0;
      while (reg_ack !== 1'b1 && cycles < ACCESS_CYCLES) begin
        @(negedge clk_reg);
        cycles++;
      end
      if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE)
        fail($sformatf("held read of ID: reg_ack %b, reg_rdata %h", reg_ack, reg_rdata));
      repeat (3) begin
        @(negedge clk_reg);
        if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE)
          fail($sformatf("reg_ack %b, reg_rdata %h with reg_req held", reg_ack, reg_rdata));
      end
      bus.reg_req <= 1'b0;
      @(negedge clk_reg);
      if (reg_ack !== 1'b0)
        fail("reg_ack still high a cycle after reg_req was seen low");
      reg_expect(ADDR_SWEEP_COUNT, 32'(sweep_count_expect), "after a held read");
    endtask

    // Wait for SNAP_VALID after a sweep whose dump the host may not have seen
    task finish_edge_sweep(input string where);
      logic [31:0] status;
      longint since;
      since = core_cycles;
      do begin
        read_status(status, where);
        if (core_cycles - since > FRAME_MAX_CYCLES * 4 + DUMP_MAX_CYCLES) begin
          fail($sformatf("%s: no snapshot, STATUS %h", where, status));
          return;
        end
      end while ((status & (ST_STATE | ST_SNAP_VALID)) !== (ST_ON | ST_SNAP_VALID));
      expect_dump(0);
      expect_counters(where);
    endtask

  endclass

  initial begin
    xsp_tests tests;
    real period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    $timeformat(-9, 3, " ns", 14);
    note($sformatf("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period));
    tests = new;
    case (test_name)
      "workload":    tests.test_workload();
      "power_cycle": tests.test_power_cycle();
      "reset_core":  tests.test_reset_core();
      "reset_reg":   tests.test_reset_reg();
      "reset_min":   tests.test_reset_min();
      "protocol":    tests.test_protocol();
      "host":        tests.test_host();
      "saturate":    tests.test_saturate();
      "pwr_loss":    tests.test_pwr_loss();
      "cases":       tests.test_cases();
      "constant":    tests.test_constant();
      "dump_edge":   tests.test_dump_edge();
      "power_on":    tests.test_power_on();
`ifdef XSP_RTL_PROBES
      "frame_loss":  tests.test_frame_loss();
      "clamps":      tests.test_clamps();
`endif
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
