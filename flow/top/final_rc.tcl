# Final report settings

# Give the M8 and M9 mesh the extraction rules' resistance for the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Swap the cells of the paths that still fail to SLVT, on extracted wires,
# where the grade gives a budget
if {[info exists ::env(SLVT_BUDGET)] && $::env(SLVT_BUDGET) ne ""} {
  source $::env(XSP_ROOT)/flow/timing/slvt.tcl
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

  # Keep hold to the repair's margin (HOLD_SLACK_MARGIN, which this stage does not read)
  set hold_margin 15
  set swapped [slvt_routed_swap $::env(SLVT_BUDGET) $::env(SLVT_MARGIN) $hold_margin]
  set report [open $::env(REPORTS_DIR)/slvt_final.txt w]
  puts $report [format "SLVT final: %d cells swapped on extracted wires, %d instances of %d, budget %d, worst setup %.1f ps, hold %.1f ps" \
    $swapped [slvt_count] [llength [[ord::get_db_block] getInsts]] $::env(SLVT_BUDGET) [worst_slack -max] [worst_slack -min]]
  close $report
}
