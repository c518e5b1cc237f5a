`verilator_config
// Scan ports and chain inputs are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/xsp_top.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/xsp_duo.sv" -match "*scan_in*"
// Rounding keeps the upper bits only
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/xsp_weight.sv" -match "*biased*"
// The package serves both levels
lint_off -rule UNUSEDPARAM -file "*rtl/common/xsp_pkg.sv"
// The kit's clock gate model holds a latch
lint_off -rule LATCH -file "*tb/models/asap7_cells.v"
// The slice stand-in ignores its test ports and is read by the bench
lint_off -rule UNUSEDSIGNAL -file "*tests/top/xsp_slice_stub.sv"
// The slice leaves its scan inputs to the stitched chains
lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/xsp_slice.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/slice/xsp_slice.sv" -match "*test_mode*"
