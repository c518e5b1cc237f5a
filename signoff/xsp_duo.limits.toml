# Francolin-XSP two-slice derivative (xsp_duo): limits from the specification.
# The top of the full size with two slices, at half the input rate, at 1.0 GHz.
# IR: 3% per rail at 1.25 times peak is 2.4% at the measured peak, shared as
# 0.4% inside a slice and 2.0% at the top, as in the full size.
# cells: twice the estimate of about 15,000 synthesized cells (the full-size
# top's 17,000 or so, less two slices' clamps, copies, readback stages and
# dump inputs).
# die_area_um2: two slices of 153.576 x 117.990 um, a top region of at most
# about 183 um sized for its content, two gaps of 4.32 um, at the strip's
# height of 137.970 um.
# macro_mw: the top's own RAMs at the full-rate estimates, pessimistic for the
# window RAM at half the rate; each slice instance takes its own run's power.
# frame_cycles: the largest number of clk_core cycles any slice takes from
# its last input beat to its last bank write, in the workload run; each slice
# receives a frame every 4,096 cycles at the derivative's rate.
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func", "slices_off"]
period_ns = 1.0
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
macro_mw = { fakeram7_256x32 = 0.9, fakeram_256x128 = 2.4 }

[[goal]]
figure = "bench_frame_cycles"
max = 4096

[[goal]]
figure = "die_area_um2"
max = 69000
