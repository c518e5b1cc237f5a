# Top timing at global route

# Swap what still fails to SLVT, within what is left of the budget
source $::env(XSP_ROOT)/flow/timing/slvt.tcl
slvt_step grt

# Pad pwr_ack's hold with SLVT buffers
# pwr_ack is timed to clk_reg, whose tree is short, and taken by a flop at the
# end of the clk_core tree, which is balanced against the slices' insertion
# delay, so its hold check needs about 270 ps at FF and 520 ps at SS. Its setup
# is bound to the port's budget and one clk_core period from the clk_reg edge,
# without the capture clock's latency. RVT padding costs about 3.3 ps at SS for
# each ps at FF, and leaves too little of that bound at 909 ps. The padding
# that repair put in is taken out, and SLVT buffers, which cost about 1.6 ps at
# SS for each ps at FF, are put before the synchronizer until its hold slack
# at both corners reaches the margin.
proc ack_hold_slack {} {
  set path [lindex [find_timing_paths -path_delay min -to [get_pins {u_power.u_ack_sync.stage1$*/D}]] 0]
  return [get_property $path slack]
}

proc pad_ack_hold {margin} {
  set endpoint [get_pins {u_power.u_ack_sync.stage1$*/D}]
  set path [lindex [find_timing_paths -path_delay min -to $endpoint] 0]
  set padding {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      set name [get_full_name [$pin instance]]
      if {[string match hold* $name]} {
        lappend padding $name
      }
    }
  }
  puts [format "pwr_ack padding: hold slack %.1f ps with %d repair buffers" [ack_hold_slack] [llength $padding]]
  global_route -start_incremental
  if {[llength $padding] > 0} {
    remove_buffers {*}$padding
  }
  estimate_parasitics -placement
  set added 0
  while {[ack_hold_slack] < $margin && $added < 80} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $endpoint -buffer_name ack_pad -net_name ack_pad
    incr added
    estimate_parasitics -placement
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set setup [get_property [lindex [find_timing_paths -path_delay max -to $endpoint] 0] slack]
  puts [format "pwr_ack padding: %d SLVT buffers, hold slack %.1f ps, setup slack %.1f ps" $added [ack_hold_slack] $setup]
}

# Repair hold again after the swap, then pad pwr_ack, where the grade reads SLVT
if {[info exists ::env(SLVT_BUDGET)] && $::env(SLVT_BUDGET) ne ""} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  pad_ack_hold 25
}

# Write the summary and the worst paths on global-route parasitics
set report $::env(REPORTS_DIR)/grt_timing.txt
set file [open $report w]
puts $file [format "wns %.1f ps" [sta::worst_slack -max]]
puts $file [format "tns %.1f ps" [sta::total_negative_slack -max]]
puts $file [format "hold %.1f ps" [sta::worst_slack -min]]
close $file
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_checks -path_delay max -to [get_pins {u_power.u_ack_sync.stage1$*/D}] -digits 1 >> $report
report_checks -path_delay min -to [get_pins {u_power.u_ack_sync.stage1$*/D}] -digits 1 >> $report
puts "Timing at global route in $report"
