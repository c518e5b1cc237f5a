# Top constraints, slices powered down

# Take the period of clk_core from the speed grade, 1000 ps by default
set core_period 1000
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}
set reg_period 4000

# The scan pins keep the share of the period that they have in shift (20%)
set scan_budget [expr {$core_period * 0.2}]
source [file join [file dirname [info script]] clocks.tcl]

# Hold the test controls at their functional values
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold isolation on at every slice's copy, so that every clamp drives 0 and no
# path leaves a slice. A copy's flop has only the inverted output QN, which is 0
# while isolation is on.
set_case_analysis 0 [get_pins {u_iso*.iso_q$*/QN}]

source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] crossings.tcl]
