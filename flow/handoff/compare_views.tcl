# Top timing on the slice's views or flat

set view $::env(VIEW)
set mode $::env(MODE)
set corner $::env(CORNER)
set design $::env(DESIGN)
puts "session: $view $mode $corner"

# Read the kit's libraries of the corner
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# Read the top with the slice as a cell of its view, or both netlists with
# every copy annotated by the slice's own parasitics
if {$view eq "model"} {
  read_liberty $::env(SLICE_LIB)
  read_verilog $::env(TOP_NETLIST)
  link_design $design
  read_spef $::env(TOP_SPEF)
} elseif {$view eq "flat"} {
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design $design
  read_spef $::env(TOP_SPEF)
} else {
  error "VIEW must be model or flat, not $view"
}

# Find the slice copies, and annotate each of the flat netlist
set copies [lsort -dictionary [lmap cell [get_cells -filter "ref_name == xsp_slice"] { get_full_name $cell }]]
if {[llength $copies] == 0} {
  error "no xsp_slice instance in $design"
}
if {$view eq "flat"} {
  foreach copy $copies {
    read_spef -path $copy $::env(SLICE_SPEF)
  }
}

# Read the mode's constraints as after the tree
# The port budgets count from the register nearest the mean clock arrival of
# the top's registers. The model session sees the slices as macros, which that
# mean leaves out, so the flat session hides the slices' registers from it too.
set ::clock_tree_built 1
if {$view eq "flat"} {
  rename all_registers all_registers_with_slices
  proc all_registers {args} {
    lmap pin [all_registers_with_slices {*}$args] {
      if {[string match u_slice?/* [get_full_name $pin]]} {
        continue
      }
      set pin
    }
  }
}
source $::env(CONSTRAINTS)/$mode.sdc
if {$view eq "flat"} {
  rename all_registers ""
  rename all_registers_with_slices all_registers
}

# Derate the slices' own RAM as the slice's constraints do. The views were
# written with this derate, so only the flat netlist needs it here.
if {$view eq "flat"} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
}

# Give the slack of a pin in ps, or nothing where no constrained path passes it
proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

proc worst_of {values} {
  set worst ""
  foreach value $values {
    if {$value ne "" && ($worst eq "" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

# Collect the leaf loads of a net, following it into any other copy that it enters
proc leaf_loads {net outside} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set name [get_full_name $pin]
    if {[get_property $pin is_hierarchical]} {
      if {$outside ne "" && [string match $outside/* $name]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend loads {*}[leaf_loads [get_nets $name] ""]
      }
    } elseif {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  return $loads
}

# Take the worst setup and hold slack of the paths through one port of a
# copy. A model pin is a leaf and has its own slack. Flat, an input takes the
# worst of its loads inside the copy, and an output the worst of its loads
# outside.
proc port_slack {view copy port direction} {
  set pin [get_pins $copy/$port]
  if {$view eq "model"} {
    return [list [pin_slack $pin max] [pin_slack $pin min]]
  }
  if {$direction eq "input"} {
    set loads [leaf_loads [get_nets $copy/$port] ""]
  } else {
    set loads [leaf_loads [get_nets -of_objects $pin] $copy]
  }
  set setup [worst_of [lmap load $loads { pin_slack $load max }]]
  set hold [worst_of [lmap load $loads { pin_slack $load min }]]
  return [list $setup $hold]
}

# Take the worst slack of the paths that report_checks gives through a pin
proc path_slack {pin side} {
  set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
  worst_of [lmap end $ends { get_property $end slack }]
}

proc number {value} {
  if {$value eq ""} {
    return untimed
  }
  format %.2f $value
}

# Find the endpoint of the worst path of one side
proc worst_end {side} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  get_full_name [get_property [lindex $ends 0] endpoint]
}

# Take the worst slack of the paths that pass the top's own cells or
# outputs, which leaves out those that stay inside a slice. Clock pins are
# passed over, since they carry the slack of every path that their clock
# launches.
proc top_worst {side} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells *]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"
        || [string match u_slice?/* [get_full_name $pin]] || [llength [get_property $pin clocks]]} {
      continue
    }
    set worst [worst_of [list $worst [pin_slack $pin $side]]]
  }
  foreach port [all_outputs] {
    set worst [worst_of [list $worst [pin_slack $port $side]]]
  }
  return $worst
}

# Time the design
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_end [worst_end max]
set hold_end [worst_end min]
puts [format "worst: setup %.1f ps at %s, hold %.1f ps at %s" $setup $setup_end $hold $hold_end]
set top_setup [top_worst max]
set top_hold [top_worst min]
puts "outside the slices: setup [number $top_setup] ps, hold [number $top_hold] ps"
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 1

# List the slice's data ports from the first copy
# The clock port is left out. Flat, its loads carry the slack of every path
# that the clock launches inside the slice, which no path through a port shows.
set ports {}
set prefix [lindex $copies 0]/
foreach pin [get_pins -of_objects [get_cells [lindex $copies 0]]] {
  set direction [get_property $pin direction]
  set clock [expr {[get_property $pin is_clock] || [llength [get_property $pin clocks]]}]
  if {$direction in {input output} && !$clock} {
    lappend ports [list [string range [get_full_name $pin] [string length $prefix] end] $direction]
  }
}
set ports [lsort -dictionary -index 0 $ports]
puts "ports: [llength $ports] on each of [llength $copies] copies"
if {[llength $ports] == 0} {
  error "no ports found on [lindex $copies 0]"
}

# Write the worst slack and every port's slack
set csv [open $::env(OUT) w]
puts $csv "kind,instance,port,direction,setup_ps,hold_ps,setup_end,hold_end"
puts $csv "worst,$design,,,[number $setup],[number $hold],$setup_end,$hold_end"
puts $csv "top,$design,,,[number $top_setup],[number $top_hold],,"
foreach copy $copies {
  foreach entry $ports {
    lassign $entry port direction
    lassign [port_slack $view $copy $port $direction] port_setup port_hold
    puts $csv "port,$copy,$port,$direction,[number $port_setup],[number $port_hold],,"
    set slack($copy/$port) [list $port_setup $port_hold]
  }
}
close $csv

# Check the port slack against the paths through the port, on the first bit
# of every port group in the outer copies
set checked {}
set mismatches 0
foreach copy [list [lindex $copies 0] [lindex $copies end]] {
  foreach entry $ports {
    lassign $entry port
    set group [regsub {\[\d+\]$} $port ""]
    if {"$copy $group" in $checked} {
      continue
    }
    lappend checked "$copy $group"
    set pin [get_pins $copy/$port]
    foreach side {max min} by_port $slack($copy/$port) {
      set by_path [path_slack $pin $side]
      set agree [expr {($by_port eq "" && $by_path eq "")
                       || ($by_port ne "" && $by_path ne "" && abs($by_port - $by_path) < 0.05)}]
      puts "check $copy/$port $side: port [number $by_port], path [number $by_path]"
      if {!$agree} {
        incr mismatches
      }
    }
  }
}
if {$mismatches} {
  puts "FAIL $view $mode $corner: $mismatches port slacks differ from their paths"
  exit 1
}

# Report the paths through the ports asked for
if {[info exists ::env(TRACE_PORTS)]} {
  foreach name $::env(TRACE_PORTS) {
    foreach side {max min} {
      puts "trace $name $side"
      report_checks -through [get_pins $name] -path_delay $side -format full_clock_expanded -digits 1
    }
  }
}
puts "PASS $view $mode $corner"
