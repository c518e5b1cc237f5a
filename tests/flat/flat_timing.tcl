# Flat timing across the hierarchy

# Read the libraries of one corner, both netlists and every copy's parasitics,
# then time one mode. The environment gives CORNER (SS or FF), MODE, LIBS, the
# netlists and parasitics of both levels, the top's name DESIGN and the folder
# of its constraints CONSTRAINTS.
set corner $::env(CORNER)
set mode $::env(MODE)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN)

# Annotate the top, then each slice copy with the slice's own parasitics
read_spef $::env(TOP_SPEF)
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == xsp_slice"] { get_full_name $cell }]]
if {[llength $slices] == 0} {
  puts "FAIL flat $mode $corner: no xsp_slice instance in $::env(DESIGN)"
  exit 1
}
puts "slices: $slices"
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# Read the mode's constraints as after the tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS)/$mode.sdc

# Derate the slices' RAMs too, which have a typical view only, as the slice's
# own constraints do
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Report the worst paths and the slack of each kind
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
puts [format "flat %s %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
  puts "FAIL flat $mode $corner"
  exit 1
}
puts "PASS flat $mode $corner"
