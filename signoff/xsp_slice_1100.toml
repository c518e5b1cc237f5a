include = ["signoff/xsp_slice_1100.limits.toml", "signoff/xsp_slice.ports.toml", "signoff/xsp_slice.coverage.toml"]
design = "designs/xsp_slice_1100.json"

# The 1.1 GHz grade, run from its own tree (make grade-1100-signoff), whose
# build/grade-1000 holds the 1.0 GHz grade

[files]
synth = "build/xsp_slice/1_2_yosys.v"
def = "build/xsp_slice/6_final.def"
gds = "build/xsp_slice/6_final.gds"

# The grade is a new layout in the 1.0 GHz grade's outline, with its pins in
# the same places and order, so that the strip takes either grade
[frozen]
start = "build/grade-1000/xsp_slice/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 1.1 GHz grade is a drop-in for the 1.0 GHz grade's place in the strip"

# Power over the workload's busy stretch, which the bench marks
[power]
workload = "test=workload,period_ns=0.909"
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"

# Scan: the flops are swapped after the floorplan and the chains stitched
# after a first global placement, so the synthesized netlist has neither
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout scripts after synthesis"

# The slice has no reset synchronizer and its clock gates take scan_en, so
# nothing inside it reads test_mode, which the interface keeps as a test control
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is a test control of the slice's interface with no reader inside the slice"

# The slice driven at its own pins: overrun, saturated banks and resets in a load,
# which the top cannot produce with legal traffic. The RTL comes from the design.
[[extra_bench]]
top = "xsp_slice_tb"
files = ["tests/slice/xsp_slice_tb.sv"]
plusargs = [
  "+test=frames +seed=1 +period_ns=0.909",
  "+test=frames +seed=2 +verilator+rand+reset+2 +verilator+seed+2 +period_ns=0.909",
  "+test=overrun +period_ns=0.909",
  "+test=saturate +period_ns=0.909",
  "+test=reset +verilator+rand+reset+2 +verilator+seed+5 +period_ns=0.909",
  "+test=slow_load +period_ns=0.909",
]
timescale = "1ns/1ps"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/xsp_slice/func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/xsp_slice/scan_shift.sdc"]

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

# Used by the top's RTL around the slice in the bench
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]
lib = { slow = "build/ram_views/fakeram_256x128.lib", typical = "build/ram_views/fakeram_256x128.lib", fast = "build/ram_views/fakeram_256x128.lib" }
