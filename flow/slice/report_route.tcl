# Slice timing at global route

# Swap what still fails to SLVT, within what is left of the budget
source $::env(XSP_ROOT)/flow/timing/slvt.tcl
slvt_step grt
if {[info exists ::env(SLVT_BUDGET)] && $::env(SLVT_BUDGET) ne ""} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Write the summary and the worst paths on global-route parasitics
set report $::env(REPORTS_DIR)/grt_timing.txt
set file [open $report w]
puts $file [format "wns %.1f ps" [sta::worst_slack -max]]
puts $file [format "tns %.1f ps" [sta::total_negative_slack -max]]
puts $file [format "hold %.1f ps" [sta::worst_slack -min]]
close $file
foreach corner {slow fast} {
  report_clock_skew -setup -corner $corner -digits 1 >> $report
}
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
puts "Timing at global route in $report"
