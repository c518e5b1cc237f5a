# Metal ECO: timing of the changed nets and new gates in one mode at one corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb eco_$::env(ECO_MODE).sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

set mode $::env(ECO_MODE)
set corner $::env(CORNERS)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set paths_file $::env(REPORTS_DIR)/eco_paths_${mode}_$corner.txt
set paths_report [open $paths_file w]

# Worst slack of the paths through some pins, or - where none is timed
proc worst_slack {pins delay} {
  set paths [find_timing_paths -through $pins -path_delay $delay]
  if {[llength $paths] == 0} {
    return -
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Return what a report command prints
proc report_text {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# Worst slew of a net's pins against their limits: slew, limit and slack
proc worst_slew {net_name} {
  global paths_report
  set report [report_text report_check_types -max_slew -net [get_nets $net_name] -max_count 1000]
  puts $paths_report $report
  set worst {}
  foreach line [split $report "\n"] {
    if {[regexp {^\S+\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)} $line -> limit slew slack]} {
      if {$worst eq "" || $slack < [lindex $worst 2]} {
        set worst [list $slew $limit $slack]
      }
    }
  }
  if {$worst eq ""} {
    error "ECO: no slew check on net $net_name"
  }
  return $worst
}

# The driver of a net, as a timing pin or port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [get_ports [$bterm getName]]
    }
  }
  error "ECO: net [$net getName] has no driver"
}

# Read the changed nets and the spares used
set nets {}
set file [open $::env(REPORTS_DIR)/eco_nets.txt]
while {[gets $file line] >= 0} {
  lappend nets $line
}
close $file
set spares {}
set file [open $::env(REPORTS_DIR)/eco_spares.txt]
while {[gets $file line] >= 0} {
  lappend spares $line
}
close $file

# Time each net through its driver, and each new gate through its output
set rows {}
foreach entry $nets {
  lassign $entry name kind db_name
  set net [$block findNet $db_name]
  if {$net eq "NULL"} {
    error "ECO: no net $name in the final top"
  }
  set driver [net_driver $net]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "ECO: net $name has no wire"
  }
  lassign [worst_slew $db_name] slew limit slew_slack
  dict set rows $name [list net $kind [worst_slack $driver max] [worst_slack $driver min] $slew $limit $slew_slack \
    [format %.1f [expr {[$wire getLength] / $dbu}]]]
}
foreach entry $spares {
  lassign $entry name master cluster
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  dict set rows $name [list gate $master [worst_slack $output max] [worst_slack $output min] - - - -]
  puts $paths_report "Worst paths through $name ($master, cluster $cluster)"
  puts $paths_report [report_text report_checks -through $output -path_delay min_max -format full_clock_expanded \
    -fields {slew capacitance}]
}

# Slews again with test_mode and scan_en free, since every repair passes by
# a net that case analysis holds
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
puts $paths_report "Slews with test_mode and scan_en free"
foreach entry $nets {
  lassign $entry name kind db_name
  lassign [worst_slew $db_name] slew limit slew_slack
  dict set rows $name [concat [dict get $rows $name] [list $slew $slew_slack]]
}
close $paths_report

# Write a row for each net and gate, marking any miss
set report [open $::env(REPORTS_DIR)/eco_timing_${mode}_$corner.txt w]
set misses 0
dict for {name row} $rows {
  lassign $row type kind setup hold slew limit slew_slack length free_slew free_slack
  set miss ""
  foreach slack [list $setup $hold $slew_slack $free_slack] {
    if {$slack ne "" && $slack ne "-" && $slack < 0} {
      set miss miss
    }
  }
  if {$miss ne ""} {
    incr misses
  }
  if {$free_slew eq ""} {
    set free_slew -
  }
  puts $report [format "%-10s %-4s %-4s %-26s %-19s %8s %8s %7s %7s %7s %8s %s" $mode $corner $type $name $kind \
    $setup $hold $slew $free_slew $limit $length $miss]
}
close $report
puts "ECO: $mode at $corner, [dict size $rows] nets and gates, $misses with a miss"
