# Francolin-XSP top level (xsp_top), 1.1 GHz grade: limits from the
# specification, with clk_core at 0.909 ns and every other limit unchanged.
# IR: 3% per rail at 1.25 times peak is 2.4% at the measured peak, shared as
# 0.4% inside a slice and 2.0% at the top.
# cells: twice the first synthesis (17,527 cells).
# die_area_um2: the frozen outline of the strip, 828.792 x 137.970 um (6:1).
# macro_mw: the top's own RAMs, the specification's estimates at 1.0 GHz scaled
# by 1.1 with the access rate; each slice instance takes its own run's power.
# frame_cycles: the largest number of clk_core cycles any slice takes from
# its last input beat to its last bank write, in the workload run.
kind = "block"
kit = "asap7"
cells = 35000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func", "slices_off"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "slices_off"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "smp_*"
modes = ["func", "slices_off", "scan_shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "reg_*"
modes = ["func", "slices_off", "scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "pwr_*"
modes = ["func", "slices_off", "scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[power]
macro_mw = { fakeram7_256x32 = 0.99, fakeram_256x128 = 2.64 }

[[goal]]
figure = "bench_frame_cycles"
max = 4096

[[goal]]
figure = "die_area_um2"
max = 114349
