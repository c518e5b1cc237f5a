# Clock insertion delay at the strip's port registers

# Read one corner's libraries, the routed strip and its parasitics, and the
# functional constraints with the tree built, then report the clock arrival
# at the clock pins of the registers that take an input port or drive an
# output port, by clock. The environment gives LIBS, ODB_FILE, SPEF_FILE,
# VIEW_CORNER and OUT, and CONSTRAINTS where the top's constraints lie in
# another folder than the full size's.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
if {[info exists ::env(CONSTRAINTS)]} {
  source $::env(CONSTRAINTS)/func.sdc
} else {
  source flow/constraints/xsp_top/func.sdc
}

# Find the port registers' clock pins
set clock_pins [dict create]
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  set inst [get_cells -of_objects $pin]
  foreach clock_pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $clock_pin is_clock]} {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin is_clock]} {
    dict set clock_pins [get_full_name $pin] $pin
  }
}
if {[dict size $clock_pins] == 0} {
  error "no port register found"
}

# Report the arrival by clock, at flops alone, since a slice's or a RAM's
# clock pin is not where its own registers are clocked
set arrivals [dict create]
dict for {name pin} $clock_pins {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match xsp_slice* $cell] || [string match fakeram* $cell]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [get_full_name [lindex $clocks 0]]
  dict lappend arrivals $clock [get_property $pin arrival_max_rise]
}
set out [open $::env(OUT) a]
dict for {clock values} $arrivals {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line [format "%s %s: %d port registers, insertion delay min %.1f mean %.1f max %.1f ps" $::env(VIEW_CORNER) $clock \
    [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
  puts $line
  puts $out $line
}
close $out
