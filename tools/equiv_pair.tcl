#!/usr/bin/env tclsh
# Equivalence job for two netlists of one layout, register by register

if {[llength $argv] != 10} {
  puts stderr "usage: equiv_pair.tcl FOLDER TOP GOLDEN CANDIDATE BOXES LIBRARIES CLOCKS CONSTANTS REMOVED SECONDS"
  exit 2
}
lassign $argv folder top golden candidate boxes libraries clocks constants removed seconds

# Give the golden netlist its list of boxes, as the RTL job expects it
file mkdir $folder/inputs
set reference $folder/inputs/[file tail $golden]
file copy -force $golden $reference
file copy -force $boxes $reference.boxes

# Write the RTL job with the golden netlist as its reference
puts [exec tclsh [file join [file dirname [info script]] equiv_job.tcl] $folder $top $candidate $reference "" \
  $libraries $clocks $constants $removed]

# Take the removed outputs off the golden copy too
set golden_copy $folder/golden/[file tail $golden]
set handle [open $golden_copy]
set text [read $handle]
close $handle
foreach port $removed {
  regsub "\\m$port,\\s*" $text "" text
  regsub ",\\s*$port\\)" $text ")" text
  regsub -line "^\\s*output(\\s*\\\[\[^\\\]\]*\\\])?\\s+$port;" $text " wire\\1 $port;" text
}
set handle [open $golden_copy w]
puts -nonewline $handle $text
close $handle

# Both netlists hold the same registers under the same names, so they are
# compared from matching states, which needs no reset and finds a difference
# of one cycle's logic at once
set handle [open $folder/job.yaml]
set job [read $handle]
close $handle
regsub -line {^mode: .*$} $job "mode: strict" job
regsub -line {^golden_x: .*\n} $job "" job
regsub -line {^budget_wall_s: .*$} $job "budget_wall_s: $seconds" job
append job "max_reported_differences: 1000\n"
set handle [open $folder/job.yaml w]
puts -nonewline $handle $job
close $handle
puts "Made $folder/job.yaml a register-by-register job of two netlists"
