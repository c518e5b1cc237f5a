# Francolin-XSP slice partition (xsp_slice), 1.1 GHz grade: limits from the
# specification, with clk_core at 0.909 ns and every other limit unchanged.
# Port budgets are the partition's own and stand in signoff/xsp_slice.toml.
# IR: 3% per rail at 1.25 times peak is 2.4% at the measured peak, shared as
# 0.4% inside the slice and 2.0% at the top.
# cells: twice the first synthesis (14,186 cells with BUTTERFLIES = 2).
# macro_mw: the specification's estimates at 1.0 GHz, scaled by 1.1 with the
# access rate.
# die_area_um2: the frozen outline, 153.576 x 117.990 um, which holds the
# placed cells and the 17 RAMs at 53% utilization.
kind = "block"
kit = "asap7"
cells = 28400

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[power]
macro_mw = { fakeram7_256x32 = 0.99, fakeram_256x64 = 1.54 }

[[goal]]
figure = "die_area_um2"
max = 18121
