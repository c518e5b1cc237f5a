# Strip geometry

namespace eval strip {}

# Round to the 1 nm manufacturing grid
proc strip::snap {value} {
  return [expr {round($value * 1000.0) / 1000.0}]
}

set strip::dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set strip::slice_master [[ord::get_db] findMaster xsp_slice]
set strip::slice_width [expr {[$strip::slice_master getWidth] / double($strip::dbu)}]
set strip::slice_height [expr {[$strip::slice_master getHeight] / double($strip::dbu)}]
foreach library [[ord::get_db] getLibs] {
  set strip::site [$library findSite $::env(PLACE_SITE)]
  if {$strip::site ne "NULL"} {
    break
  }
}
set strip::row_height [expr {[$strip::site getHeight] / double($strip::dbu)}]

# Count the slices of the design
# The slices are u_slice0 to u_slice<n-1>, the first half west of the top
# region and the second half east of it.
set strip::slice_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $strip::slice_master} {
    incr strip::slice_count
  }
}
if {$strip::slice_count < 2 || $strip::slice_count % 2} {
  error "expected an even number of xsp_slice instances, found $strip::slice_count"
}
set strip::slices {}
for {set slice 0} {$slice < $strip::slice_count} {incr slice} {
  if {[[ord::get_db_block] findInst u_slice$slice] eq "NULL"} {
    error "no slice instance u_slice$slice among $strip::slice_count slices"
  }
  lappend strip::slices $slice
}
set strip::west_slices [lrange $strip::slices 0 [expr {$strip::slice_count / 2 - 1}]]
set strip::east_slices [lrange $strip::slices [expr {$strip::slice_count / 2}] end]

set strip::channel [strip::snap [expr {$::env(TOP_CHANNEL_ROWS) * $strip::row_height}]]
set strip::gap $::env(TOP_SLICE_GAP)
set strip::die_height [strip::snap [expr {$strip::slice_height + 2 * $strip::channel}]]

# Size the top region so that the strip has the aspect ratio of its slot in the
# chip. With slices at 53% utilization the region then has room to spare,
# which goes to the channels of the snapshot macros and the dump logic. A
# design whose slot is sized by its content gives the width instead.
if {[info exists ::env(TOP_REGION_WIDTH)] && $::env(TOP_REGION_WIDTH) ne ""} {
  set strip::region_width $::env(TOP_REGION_WIDTH)
} else {
  set strip::region_width [strip::snap [expr {$::env(TOP_ASPECT) * $strip::die_height \
    - $strip::slice_count * $strip::slice_width - $strip::slice_count * $strip::gap}]]
}

# West to east: half the slices, the top region, the other half mirrored. Each
# left edge is rounded up to 0.432 um, a whole number of sites and of M5 tracks,
# so that the pins of the slices, mirrored or not, land on the top's tracks.
proc strip::round_up {value} {
  set step 0.432
  return [strip::snap [expr {ceil($value / $step - 1e-6) * $step}]]
}
set strip::slice_x {}
set strip::slice_orient {}
set strip::edge 0.0
foreach slice $strip::west_slices {
  lappend strip::slice_x $strip::edge
  lappend strip::slice_orient R0
  set strip::edge [strip::round_up [expr {$strip::edge + $strip::slice_width + $strip::gap}]]
}
set strip::region_x0 $strip::edge
set strip::region_x1 [strip::snap [expr {$strip::region_x0 + $strip::region_width}]]
set strip::edge [strip::round_up [expr {$strip::region_x1 + $strip::gap}]]
foreach slice $strip::east_slices {
  lappend strip::slice_x $strip::edge
  lappend strip::slice_orient MY
  set strip::edge [strip::round_up [expr {$strip::edge + $strip::slice_width + $strip::gap}]]
}
set strip::slice_y $strip::channel
set strip::die_width [strip::snap [expr {[lindex $strip::slice_x end] + $strip::slice_width}]]
