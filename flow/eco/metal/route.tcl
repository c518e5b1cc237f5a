# Metal ECO: detailed route of the changed nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_eco_edit.odb 0_start.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
source [file join [file dirname [info script]] cells.tcl]

# Route the nets without wires; every other net keeps its wires
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# Check the whole top: connections, wiring, rules and antennas
set failed 0
if {![design_is_routed -verbose]} {
  puts "ECO: the design has unrouted nets"
  set failed 1
}
set faults [check_wiring]
puts "ECO: $faults wiring faults"
drt::check_drc -output_file $::env(REPORTS_DIR)/eco_drc.rpt
set markers [open $::env(REPORTS_DIR)/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $markers]]
close $markers
puts "ECO: $violations DRC violations"
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
puts "ECO: $antennas antenna violations"
if {$faults > 0 || $violations > 0 || $antennas > 0} {
  set failed 1
}

# No cell may have been added, removed, resized, moved or turned
check_cells $::env(REPORTS_DIR)/eco_cells_start.txt
if {$failed} {
  error "ECO: the routed top is not clean"
}

orfs_write_db $::env(RESULTS_DIR)/2_eco_route.odb
