# Standalone constraints of one mode

# Read the slow libraries, the routed level and its parasitics
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# Apply the mode with the clock tree built
set ::clock_tree_built 1
source $::env(MODE_SDC)

# Write the constraints as plain commands, free of the project's helpers
write_sdc $::env(OUT_SDC)
puts "wrote $::env(OUT_SDC)"
