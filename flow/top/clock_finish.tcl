# Clock tree completion and repair

# Read the project's constraints again with propagated clocks
# The flow's own copy of the constraints has lost the case analysis and the derates.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement
source [file join $::env(TOP_FLOW) clock_report.tcl]
clock_report $::env(REPORTS_DIR)/4_clock_tree.txt

# Swap the cells of the paths that still fail to SLVT, then repair setup and
# hold at both corners
source $::env(XSP_ROOT)/flow/timing/slvt.tcl
slvt_step cts
repair_timing_helper

# Repair the trees of the test controls, and keep them
# Case analysis holds scan_en and test_mode constant, so no repair times their
# nets, and the timing repair can take out their buffers: in one build a BUFx2
# was left with 40 scan enables and a slew of 354 ps. Free the two ports, repair
# slew and capacitance, hold them at 0 again as the functional constraints do,
# and mark the buffers of both trees do-not-touch, so that later repairs can
# add buffers to the trees but take none out.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
proc keep_tree {net} {
  set kept 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    $inst setDoNotTouch 1
    incr kept
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr kept [keep_tree [$output getNet]]
      }
    }
  }
  return $kept
}
foreach port {scan_en test_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  puts "Test control $port: [keep_tree $net] buffers kept"
}
estimate_parasitics -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
