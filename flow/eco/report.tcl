# ECO: timing of the changed cone

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set register [$block findInst $eco_register]
if {$register eq "NULL"} {
  error "ECO: no register $eco_register"
}

# Slack at the register's D pin and at each new gate, by corner
set report [open $::env(REPORTS_DIR)/eco_timing.txt w]
set d_pin [get_pins -of_objects [get_cells $eco_register] -filter "name == D"]
foreach corner $::env(CORNERS) {
  set setup [get_property [lindex [find_timing_paths -to $d_pin -path_delay max -scene $corner] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $d_pin -path_delay min -scene $corner] 0] slack]
  puts $report [format "ECO %s: %s/D setup %.1f ps, hold %.1f ps" $corner $eco_register $setup $hold]
}
foreach cell $eco_cells {
  set name [lindex $cell 0]
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set path [lindex [find_timing_paths -through $output -path_delay max -scene [lindex $::env(CORNERS) 0]] 0]
  puts $report [format "ECO %s: worst setup slack through %s %.1f ps" [lindex $::env(CORNERS) 0] $name \
    [get_property $path slack]]
}
close $report
report_checks -to $d_pin -path_delay max -format full_clock_expanded >> $::env(REPORTS_DIR)/eco_timing_paths.txt
report_checks -to $d_pin -path_delay min -format full_clock_expanded >> $::env(REPORTS_DIR)/eco_timing_paths.txt

# Area for the picture: the new gates and the register, with a margin
set box [$register getBBox]
set left [$box xMin]
set bottom [$box yMin]
set right [$box xMax]
set top [$box yMax]
foreach cell $eco_cells {
  set box [[$block findInst [lindex $cell 0]] getBBox]
  set left [expr {min($left, [$box xMin])}]
  set bottom [expr {min($bottom, [$box yMin])}]
  set right [expr {max($right, [$box xMax])}]
  set top [expr {max($top, [$box yMax])}]
}
set area [open $::env(REPORTS_DIR)/eco_area.txt w]
puts $area [format "%.3f %.3f %.3f %.3f" [expr {$left / $dbu - 4}] [expr {$bottom / $dbu - 4}] \
  [expr {$right / $dbu + 4}] [expr {$top / $dbu + 4}]]
close $area
