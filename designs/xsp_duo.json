{
  "top": "xsp_duo",
  "files": [
    "rtl/common/xsp_pkg.sv",
    "rtl/common/xsp_clock_gate.sv",
    "rtl/common/xsp_reset_sync.sv",
    "rtl/common/xsp_sram_256x128.sv",
    "rtl/common/xsp_sram_256x32.sv",
    "rtl/common/xsp_sram_256x64.sv",
    "rtl/common/xsp_sync.sv",
    "rtl/slice/xsp_slice.sv",
    "rtl/slice/xsp_slice_accumulate.sv",
    "rtl/slice/xsp_slice_buffers.sv",
    "rtl/slice/xsp_slice_butterfly.sv",
    "rtl/slice/xsp_slice_load.sv",
    "rtl/slice/xsp_slice_operand.sv",
    "rtl/slice/xsp_slice_readback.sv",
    "rtl/slice/xsp_slice_sequencer.sv",
    "rtl/slice/xsp_slice_status.sv",
    "rtl/top/xsp_capture.sv",
    "rtl/top/xsp_clamp.sv",
    "rtl/top/xsp_condition.sv",
    "rtl/top/xsp_cordic.sv",
    "rtl/top/xsp_cordic_stage.sv",
    "rtl/top/xsp_dealer.sv",
    "rtl/top/xsp_dump.sv",
    "rtl/top/xsp_duo.sv",
    "rtl/top/xsp_frame_timer.sv",
    "rtl/top/xsp_iso_copy.sv",
    "rtl/top/xsp_power_seq.sv",
    "rtl/top/xsp_quarter_wave.sv",
    "rtl/top/xsp_reg_core.sv",
    "rtl/top/xsp_reg_host.sv",
    "rtl/top/xsp_regs.sv",
    "rtl/top/xsp_slice_port.sv",
    "rtl/top/xsp_twiddle_loader.sv",
    "rtl/top/xsp_weight.sv",
    "rtl/top/xsp_window_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xsp_duo_tb",
    "files": [
      "tb/xsp_bench_if.sv",
      "tb/xsp_duo_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=power_cycle",
      "+test=power_on +seed=17 +verilator+rand+reset+1",
      "+test=reset_reg",
      "+test=reset_min +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=protocol",
      "+test=host",
      "+test=saturate",
      "+test=pwr_loss",
      "+test=cases",
      "+test=constant",
      "+test=dump_edge"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/xsp_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram_256x128",
    "xsp_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/duo.mk",
    "sdc": [
      "flow/constraints/xsp_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
