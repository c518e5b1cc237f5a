# Die from the slice size

source [file join [file dirname [info script]] strip.tcl]

set ::env(DIE_AREA) [list 0 0 $strip::die_width $strip::die_height]

# Inset the core by one row at the north and south edges. The M1 and M2 rails
# are centred on the row edges, so a core that equals the die puts half of
# each outer rail outside it. The channels keep their width, and one row
# less of each still holds the clamps on the always-on supply.
set ::env(CORE_AREA) [list 0 $strip::row_height $strip::die_width \
  [strip::snap [expr {$strip::die_height - $strip::row_height}]]]
puts [format "Strip %.3f x %.3f um, slice %.3f x %.3f um, channels %.3f um" \
  $strip::die_width $strip::die_height $strip::slice_width $strip::slice_height $strip::channel]

# Keep SLVT out of the floorplan's timing repair, which reads no list of
# cells to leave out, where the speed grade lets only its swap step place it
if {[info exists ::env(SLVT_BUDGET)] && $::env(SLVT_BUDGET) ne ""} {
  set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
}
