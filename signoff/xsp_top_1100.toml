include = ["signoff/xsp_top_1100.limits.toml", "signoff/xsp_top.crossings.toml", "signoff/xsp_top.sources.toml", "signoff/xsp_top.coverage.toml"]
design = "designs/xsp_top_1100.json"
patience = 3

# The 1.1 GHz grade, run from its own tree (make grade-1100-signoff), whose
# build/grade-1000 holds the 1.0 GHz grade. Its top is a new layout in the
# 1.0 GHz grade's outline, with its pins in the same places and order.
[files]
synth = "build/xsp_top/1_synth.v"
def = "build/xsp_top/6_final.def"
gds = "build/xsp_top/6_final.gds"

[frozen]
start = "build/grade-1000/xsp_top/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 1.1 GHz grade is a drop-in for the 1.0 GHz grade's place in the chip"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/xsp_top/func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "slices_off"
sdc = ["flow/constraints/xsp_top/slices_off.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/xsp_top/scan_shift.sdc"]

# Scan ports outside shift carry the budget of shift mode, scaled to the period
[[timing.port]]
name = "scan_*"
modes = ["func", "slices_off"]
input_ns = [0.0, 0.1818]
output_ns = [0.0, 0.1818]

# The slice, hardened and placed four times
[[macro]]
name = "xsp_slice"
lef = "build/xsp_slice/views/xsp_slice.lef"
gds = "build/xsp_slice/6_final.gds"
lib = { slow = "build/xsp_slice/views/xsp_slice_ss.lib", typical = "build/xsp_slice/views/xsp_slice_tt.lib", fast = "build/xsp_slice/views/xsp_slice_ff.lib" }

# Project models: a write replaces the word. The views are the kit's with
# zero internal power, written by flow/power/ram_views.py, because the kit's
# placeholder clock energy would count on top of the power that the
# specification gives each RAM under power.macro_mw.
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]
lib = { slow = "build/ram_views/fakeram7_256x32.lib", typical = "build/ram_views/fakeram7_256x32.lib", fast = "build/ram_views/fakeram7_256x32.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
lib = { slow = "build/ram_views/fakeram_256x64.lib", typical = "build/ram_views/fakeram_256x64.lib", fast = "build/ram_views/fakeram_256x64.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]
lib = { slow = "build/ram_views/fakeram_256x128.lib", typical = "build/ram_views/fakeram_256x128.lib", fast = "build/ram_views/fakeram_256x128.lib" }

# Scan: the flops are swapped after the floorplan and the chains stitched
# after a first global placement, so the synthesized netlist has neither
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout scripts after synthesis"
