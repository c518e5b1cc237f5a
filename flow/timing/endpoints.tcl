# Violating endpoints of one level, mode and corner

# The environment gives LEVEL (slice, top or flat), MODE, CORNER (SS or FF),
# LIBS, the netlists and parasitics, and OUT, the file of endpoints to write.
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# Read the level's netlists and parasitics
switch $level {
  slice {
    read_verilog $::env(SLICE_NETLIST)
    link_design xsp_slice
    read_spef $::env(SLICE_SPEF)
    set sdc flow/constraints/xsp_slice/$mode.sdc
  }
  top {
    read_verilog $::env(TOP_NETLIST)
    link_design xsp_top
    read_spef $::env(TOP_SPEF)
    set sdc flow/constraints/xsp_top/$mode.sdc
  }
  flat {
    read_verilog $::env(SLICE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design xsp_top
    read_spef $::env(TOP_SPEF)
    foreach slice [get_cells -filter "ref_name == xsp_slice" *] {
      read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
    }
    set sdc flow/constraints/xsp_top/$mode.sdc
  }
  default {
    error "unknown level $level"
  }
}

# Read the mode's constraints as after the tree
set ::clock_tree_built 1
source $sdc
if {$level eq "flat"} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
}

# Write every endpoint under the listing margin with its worst path's start
# and slack, so that a class shows its worst slack also where it is met
set margin [expr {[info exists ::env(LIST_MARGIN_PS)] ? $::env(LIST_MARGIN_PS) : 0}]
set out [open $::env(OUT) w]
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 -slack_max $margin]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%s\t%s\t%s\t%s\t%.1f\t%s\t%s" $level $mode $corner $kind [get_property $path slack] $start $end]
  }
  set failing [llength [lsearch -all -inline -not -exact [lmap path $paths { expr {[get_property $path slack] < 0} }] 0]]
  puts [format "%s %s %s %s: worst %.1f ps, %d violating endpoints" $level $mode $corner $kind \
    [worst_slack -$delay] $failing]
}

# Write the worst setup path of each crossing bound, met or not
if {$level ne "slice"} {
  set bounds {
    request {u_reg_core.u_request_sync.stage1$*/D}
    access {u_reg_core.write_q$*/D u_reg_core.addr_q[*]$*/D u_reg_core.wdata_q[*]$*/D}
    done {u_reg_host.u_done_sync.stage1$*/D}
    read_data {u_reg_host.reg_rdata[*]$*/D}
    power_request {u_pwr_req_sync.stage1$*/D}
    pwr_ack {u_power.u_ack_sync.stage1$*/D}
    reset {u_rst_*_sync.u_stage*/RESETN}
  }
  foreach {bound pattern} $bounds {
    set pins [get_pins $pattern]
    if {[llength $pins] == 0} {
      error "crossing bound $bound matches no pin"
    }
    set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1 -unique_paths_to_endpoint] 0]
    if {$path eq ""} {
      error "crossing bound $bound has no timed path"
    }
    puts $out [format "%s\t%s\t%s\tbound_%s\t%.1f\t%s\t%s" $level $mode $corner $bound [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts [format "%s %s %s bound %s: %.1f ps" $level $mode $corner $bound [get_property $path slack]]
  }
}
close $out
