# ECO: fillers and supplies

source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_eco_route.odb 0_start.sdc

# Fill the sites that the edit left free
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

# Hand the flow's finish its usual inputs
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
