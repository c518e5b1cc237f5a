include = ["signoff/xsp_top.limits.toml", "signoff/xsp_top.crossings.toml", "signoff/xsp_top.sources.toml", "signoff/xsp_top.coverage.toml"]
design = "designs/xsp_top.json"
patience = 3

[files]
synth = "build/xsp_top/1_synth.v"
def = "build/xsp_top/6_final.def"
gds = "build/xsp_top/6_final.gds"

# A new layout in the released top's outline, with its pins in the same places
# and order. The released pins are those of the 1.3 top, rebuilt from its
# commit, which the metal-only ECO of release 1.4 kept.
[frozen]
start = "build/release-1.3/build/xsp_top/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the top is a drop-in for the released top's place in the chip"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/xsp_top/func.sdc"]

[[mode]]
name = "slices_off"
sdc = ["flow/constraints/xsp_top/slices_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/xsp_top/scan_shift.sdc"]

# Scan ports outside shift carry the budget of shift mode, scaled to the period
[[timing.port]]
name = "scan_*"
modes = ["func", "slices_off"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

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
