# ECO: detailed route of the changed nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_eco_edit.odb 0_start.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
set_propagated_clock [all_clocks]

# Every other net keeps its wires; the router loads them and routes the rest
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
set faults [check_wiring]
puts "ECO: $faults wiring faults"
if {$faults > 0} {
  error "ECO: the wiring has faults"
}

orfs_write_db $::env(RESULTS_DIR)/2_eco_route.odb
