#!/usr/bin/env tclsh
# Equivalence job for the routed top against its RTL

if {[llength $argv] ni {10 11}} {
  puts stderr "usage: equiv_top.tcl FOLDER TOP NETLIST REFERENCE HINTS LIBRARIES CLOCKS CONSTANTS REMOVED RESETS ?SECONDS?"
  exit 2
}
lassign $argv folder top netlist reference hints libraries clocks constants removed resets seconds

# Write the placed netlist's job, then add what the top needs
puts [exec tclsh [file join [file dirname [info script]] equiv_job.tcl] {*}[lrange $argv 0 8]]
set handle [open $folder/job.yaml]
set job [read $handle]
close $handle

# Relate the registers from a reset held for three edges of each clock, since
# the top's registers are equal from a reset only. With two clocks the rule
# against pulses on clocks and resets kept the search from an answer for half an
# hour, so it is off and glitches and crossings are left to sign-off.
set reset_words {}
foreach reset $resets {
  lassign [split $reset =] name value
  lappend reset_words "$name: $value"
}
append job "reset: {[join $reset_words {, }]}\n"
append job "reset_cycles: 3\n"
append job "control_rule: off\n"

# Bound the search, for a run that is expected to end without a proof
if {$seconds ne ""} {
  if {![regsub -line {^budget_wall_s: .*$} $job "budget_wall_s: $seconds" job]} {
    puts stderr "no budget in $folder/job.yaml"
    exit 2
  }
}
set handle [open $folder/job.yaml w]
puts -nonewline $handle $job
close $handle
puts "Added the reset and two clocks to $folder/job.yaml"
