# Slice clock tree, once it is built

# Time the tree with the project's constraints at both corners
source $::env(SLICE_FLOW)/constraints.tcl
estimate_parasitics -placement

# Swap the cells of the failing paths to SLVT, where the grade gives a budget
source $::env(XSP_ROOT)/flow/timing/slvt.tcl
slvt_step cts

# Repair setup and hold in functional mode
repair_timing_helper

# Repair hold in shift mode, where every chain link is a path, then return
# to functional mode
read_sdc $::env(SLICE_SHIFT_SDC_FILE)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
read_sdc $::env(SLICE_SDC_FILE)

# Legalize the new cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the timing after repair
set report $::env(REPORTS_DIR)/cts_timing.txt
set file [open $report w]
puts $file [format "wns %.1f ps" [sta::worst_slack -max]]
puts $file [format "tns %.1f ps" [sta::total_negative_slack -max]]
puts $file [format "hold %.1f ps" [sta::worst_slack -min]]
close $file
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1 >> $report
  report_clock_skew -setup -corner $corner -digits 1 >> $report
  report_clock_skew -hold -corner $corner -digits 1 >> $report
}
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
puts "Timing after the clock tree in $report"
