# Timing through the metal-only patch

# Read one corner's libraries, the routed top and its parasitics
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# Time one mode with the tree built
set mode $::env(MODE)
set corner $::env(CORNER)
set ::clock_tree_built 1
set_mode $mode
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
  lappend ::cases [list $value $objects]
  sdc_set_case_analysis $value $objects
}
set cases {}
source $::env(MODE_SDC)
source $::env(ECO_PATCH)

set block [ord::get_db_block]
proc plain {name} {
  return [string map {\\ {}} $name]
}
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [plain [$net getName]] $net
}
proc iterm_of {name pin} {
  if {![dict exists $::instances $name]} {
    error "no instance $name in $::env(ODB_FILE)"
  }
  set iterm [[dict get $::instances $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  return $iterm
}
proc pin_of {iterm} {
  return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
}

# Net that a spare drives in the patch
proc timer_output {spare} {
  foreach connection $::eco_connections {
    lassign $connection name pin net
    if {$name eq $spare && [[iterm_of $name $pin] isOutputSignal]} {
      return $net
    }
  }
  return ""
}

# Sort the patch's points: the timer's moved loads, the spares' inputs and each enable
set spare_names [lmap spare $eco_spares {lindex $spare 0}]
set points [dict create]
set driving {}
foreach connection $eco_connections {
  lassign $connection name pin net
  set iterm [iterm_of $name $pin]
  if {[lsearch -exact $spare_names $name] < 0} {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match eco14_timer_* $net]} {
      dict lappend points "timer clear loads" $iterm
    }
  } elseif {[$iterm isOutputSignal]} {
    if {[lsearch -exact $eco_nets $net] < 0} {
      lappend driving $net
    }
  } elseif {[string match eco14_timer_* [timer_output $name]] && [dict exists $nets $net]} {
    set input_net [dict get $nets $net]
    foreach candidate [$input_net getITerms] {
      if {[$candidate isOutputSignal]} {
        dict set points "net $net" [list $candidate]
      }
    }
  }
}
foreach net $driving {
  foreach candidate [[dict get $nets $net] getITerms] {
    if {[$candidate isOutputSignal]} {
      dict set points "enable $net" [list $candidate]
    }
  }
}

# Worst setup and hold slack through a list of pins, as text
proc worst {iterms delay} {
  set pins [lmap iterm $iterms {pin_of $iterm}]
  set found [find_timing_paths -through $pins -path_delay $delay -sort_by_slack -group_path_count 1]
  if {[llength $found] == 0} {
    return "none"
  }
  return [format "%.1f" [get_property [lindex $found 0] slack]]
}
proc measure {points} {
  set result [dict create]
  dict for {label iterms} $points {
    dict set result $label [list [worst $iterms max] [worst $iterms min]]
  }
  return $result
}

# Worst slew on each net that a spare's input joins, with the case analysis lifted,
# because no repair times a net that the case analysis holds
set joined [dict create]
foreach connection $eco_connections {
  lassign $connection name pin net
  set iterm [iterm_of $name $pin]
  if {[lsearch -exact $spare_names $name] >= 0 && ![$iterm isOutputSignal] && [lsearch -exact $eco_nets $net] < 0} {
    dict lappend joined $net $iterm
  }
}
proc net_slews {joined} {
  foreach case $::cases {
    unset_case_analysis [lindex $case 1]
  }
  set result [dict create]
  dict for {net spare_iterms} $joined {
    set worst_slew 0.0
    set worst_pin ""
    foreach member [[dict get $::nets $net] getITerms] {
      if {[catch {get_property [pin_of $member] slew_max} slew] || $slew eq ""} {
        continue
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin "[plain [[$member getInst] getName]]/[[$member getMTerm] getName]"
      }
    }
    dict set result $net [list $worst_slew $worst_pin]
  }
  dict set result "" [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  foreach case $::cases {
    sdc_set_case_analysis {*}$case
  }
  return $result
}

# Time the points as routed
set before [measure $points]
set design_before [list [sta::worst_slack -max] [sta::worst_slack -min]]
set slews_before [net_slews $joined]
puts [format "%s %s: routed, worst setup %.1f ps, hold %.1f ps" $corner $mode {*}$design_before]

# Make the patch in memory, noting every net that it touches
set touched [dict create]
foreach net $eco_nets {
  dict set nets $net [odb::dbNet_create $block $net]
  dict set touched $net 1
}
# The spares, the clamps and their nets are kept from repair, so the session lifts the
# keep on what it changes, in memory only.
proc release {iterm} {
  [$iterm getInst] setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set ::touched [plain [$old getName]] 1
    $iterm disconnect
  }
}
foreach connection $eco_connections {
  lassign $connection name pin net
  set iterm [iterm_of $name $pin]
  release $iterm
  set target [dict get $nets $net]
  $target setDoNotTouch 0
  $iterm connect $target
  dict set touched $net 1
}
foreach open $eco_open {
  release [iterm_of {*}$open]
}

# Estimate the touched nets from the placement and keep the extracted values of the rest
# The estimate covers every net, so the routed parasitics are read again and then the
# touched nets' estimates alone, from a copy of the estimate that holds only them.
# Nets that the case analysis holds get no estimate, so it is lifted for it and set again.
source $::env(PLATFORM_DIR)/setRC.tcl
set work $::env(WORK_DIR)
file mkdir $work
foreach case $cases {
  unset_case_analysis [lindex $case 1]
}
estimate_parasitics -placement -spef_file $work/estimate.spef
foreach case $cases {
  sdc_set_case_analysis {*}$case
}
set estimate [lindex [glob $work/estimate*.spef] 0]
set handle [open $estimate]
set text [read $handle]
close $handle
set first [string first "\n*D_NET " $text]
set header [string range $text 0 $first]
set names [dict create]
set map_start [string first "*NAME_MAP" $header]
foreach line [split [string range $header $map_start end] "\n"] {
  if {[regexp {^\*(\d+)\s+(\S+)} $line -> index name]} {
    dict set names $index [plain $name]
  }
}
set kept {}
set estimated {}
set position $first
while {$position >= 0} {
  set next [string first "\n*D_NET " $text [expr {$position + 1}]]
  set section [string range $text [expr {$position + 1}] [expr {$next < 0 ? "end" : $next}]]
  regexp {^\*D_NET\s+(\S+)} $section -> reference
  set name [plain [expr {[regexp {^\*(\d+)$} $reference -> index] ? [dict get $names $index] : $reference}]]
  if {[dict exists $touched $name]} {
    lappend kept $section
    lappend estimated $name
  }
  set position $next
}

# Tie nets are constant by their driver and have no estimate
set missing [dict remove $touched {*}$estimated]
dict for {name value} $missing {
  set driver [[dict get $nets $name] getFirstOutput]
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    error "the estimate lacks the touched net $name"
  }
}
set handle [open $work/touched.spef w]
puts -nonewline $handle $header
puts $handle [join $kept "\n"]
close $handle
read_spef $::env(SPEF_FILE)
read_spef $work/touched.spef
set after [measure $points]
set design_after [list [sta::worst_slack -max] [sta::worst_slack -min]]
puts [format "%s %s: patched, worst setup %.1f ps, hold %.1f ps" $corner $mode {*}$design_after]

# Write a row for each point: setup and hold, routed and patched
set table [open $::env(TIMING_ROWS) a]
dict for {label values} $after {
  lassign [dict get $before $label] setup_before hold_before
  lassign $values setup_after hold_after
  puts $table [format "%-3s %-11s %-34s %8s %8s %8s %8s" $corner $mode $label $setup_before $setup_after \
    $hold_before $hold_after]
}
puts $table [format "%-3s %-11s %-34s %8.1f %8.1f %8.1f %8.1f" $corner $mode "whole design" \
  [lindex $design_before 0] [lindex $design_after 0] [lindex $design_before 1] [lindex $design_after 1]]

# Write the worst slew of each joined net, routed and patched
if {$::env(REPORT_SLEW)} {
  set slews_after [net_slews $joined]
  dict for {net values} [dict remove $slews_after ""] {
    lassign [dict get $slews_before $net] slew_before pin_before
    lassign $values slew_after pin_after
    puts $table [format "%-3s %-11s %-34s %8.1f %8.1f ps slew, no case analysis, worst at %s" $corner $mode \
      "slew $net" $slew_before $slew_after $pin_after]
  }
  puts $table [format "%-3s %-11s %-34s %8s %8s slew, capacitance and fanout limits failed, no case analysis" \
    $corner $mode "limit violations" [join [dict get $slews_before ""] /] [join [dict get $slews_after ""] /]]
}
close $table
puts "$corner $mode: wrote [dict size $after] points to $::env(TIMING_ROWS)"
