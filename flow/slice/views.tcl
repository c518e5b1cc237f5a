# Slice views for the top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)

# Read the slice's own constraints with the clock tree built and without the
# drivers at its pins, whose delay would otherwise be counted into every arc
# of the timing view
set ::clock_tree_built 1
set ::skip_port_drivers 1
read_sdc $::env(SLICE_SDC)
read_spef $::env(SPEF_FILE)

# Free scan_en, which the functional constraints hold at 0, so that the views
# keep the arcs to scan_out that the top times in shift mode
unset_case_analysis [get_ports scan_en]

# Write this corner's timing view. Each corner runs in a session of its own,
# because with several corners loaded every view gets the slow clock-to-output.
set view_corner $::env(VIEW_CORNER)
write_timing_model -library_name xsp_slice_$view_corner $::env(VIEWS)/xsp_slice_$view_corner.lib

# Write the abstract once, with the slow view
if {$view_corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/xsp_slice.lef
}
