# Setup repair at placement

# Take new cells out of the regions
# Repair puts each buffer it adds into the region of a cell that it serves, wherever
# the buffer stands, and legalization would then drag it into that region.
proc release_new_cells {} {
  set released 0
  foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
      if {[odb::dbBoolProperty_find $inst floorplan_region] eq "NULL"} {
        $group removeInst $inst
        incr released
      }
    }
  }
  puts "Cells taken out of the regions: $released"
}

release_new_cells
estimate_parasitics -placement

# Swap the cells of the failing paths to SLVT, where the grade gives a budget
source $::env(XSP_ROOT)/flow/timing/slvt.tcl
slvt_step place

repair_timing_helper -setup
release_new_cells
