# Top constraints, scan shift

set core_period 10000
set reg_period 10000
set scan_budget 2000
source [file join [file dirname [info script]] clocks.tcl]

# Hold the block in shift
# Test mode opens the clock gates and bypasses the reset synchronizers, and
# scan_en puts every flop on its scan input. The test program raises pwr_ack
# before it shifts, which lifts isolation so that the slice chains pass.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports pwr_ack]

source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] crossings.tcl]
