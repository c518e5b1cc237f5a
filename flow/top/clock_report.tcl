# Clock tree report

# Return the mean clock arrival at a pin in one corner, midway between early and late
proc pin_arrival {pin clock corner} {
  sta::with_output_to_variable text {
    report_arrival -scene $corner -digits 6 $pin
  }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Return the insertion delay that a slice's view of a corner states for the slew at its pin
proc slice_insertion {pin corner} {
  set view [lsearch -inline -glob $::env([string toupper $corner]_LIB_FILES) *xsp_slice_*.lib]
  set file [open $view]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> table delays]} {
    return 0.0
  }
  if {$table eq "scalar"} {
    return $delays
  }
  regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $table] $text -> slews
  set slews [split $slews ,]
  set delays [split $delays ,]
  set slew [get_property $pin slew_max_rise]
  for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
  set x0 [lindex $slews [expr {$i - 1}]]
  set x1 [lindex $slews $i]
  set y0 [lindex $delays [expr {$i - 1}]]
  set y1 [lindex $delays $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Write latency and skew at the registers, and latency at the slices and RAMs
proc clock_report {report} {
  set file [open $report w]
  set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == xsp_slice" *] { get_full_name $cell }]]
  set rams [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] { get_full_name $cell }]]
  foreach clock {clk_core clk_reg} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set latencies [lsort -real [dict values $pins]]
      set mean [::clock_arrival::mean $pins]
      puts $file [format "%s %s registers %d: latency min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
        $clock $corner [llength $latencies] [lindex $latencies 0] $mean [lindex $latencies end] \
        [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
      if {$clock ne "clk_core"} {
        continue
      }
      foreach slice $slices {
        set pin [get_pins $slice/clk_core]
        set insertion [slice_insertion $pin $corner]
        set pin_latency [pin_arrival $pin $clock $corner]
        if {$pin_latency eq ""} {
          puts $file "$clock $corner $slice: no arrival"
          continue
        }
        puts $file [format "%s %s %s: pin %.1f + inside %.1f = %.1f ps, %+.1f ps from the register mean" \
          $clock $corner $slice $pin_latency $insertion [expr {$pin_latency + $insertion}] \
          [expr {$pin_latency + $insertion - $mean}]]
      }
      foreach ram $rams {
        set pin_latency [pin_arrival [get_pins $ram/clk] $clock $corner]
        if {$pin_latency ne ""} {
          puts $file [format "%s %s %s: %.1f ps, %+.1f ps from the register mean" \
            $clock $corner $ram $pin_latency [expr {$pin_latency - $mean}]]
        }
      }
    }
  }
  close $file
  puts "Clock tree report: $report"
  puts [exec cat $report]
}
