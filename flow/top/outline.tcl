# Strip outline for a slice count

# Read the technology and the slice's abstract
read_lef $::env(TECH_LEF)
read_lef $::env(SITE_LEF)
read_lef $::env(SLICE_LEF)

# Make a block of slices alone, as many as the design has
set db [ord::get_db]
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip outline]
set master [$db findMaster xsp_slice]
for {set slice 0} {$slice < $::env(SLICE_COUNT)} {incr slice} {
  odb::dbInst_create $block $master u_slice$slice
}

# Lay out the strip as the floorplan does, and write its edges
source [file join [file dirname [info script]] strip.tcl]
set slice_edges [lmap x $strip::slice_x { format %.3f $x }]
puts [format "slices %d at %s" $strip::slice_count $slice_edges]
puts [format "region %.3f %.3f" $strip::region_x0 $strip::region_x1]
puts [format "die %.3f %.3f" $strip::die_width $strip::die_height]
