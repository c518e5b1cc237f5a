# Slice die from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Measure cells and macros by their LEF sizes
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQNx1_* [$master getName]]} {
    incr flops
  }
}

# Count the scan flops that replace the plain ones after the floorplan
set plain [$db findMaster DFFHQNx1_ASAP7_75t_R]
set scan [$db findMaster SDFHx1_ASAP7_75t_R]
set growth [expr {([$scan getWidth] - [$plain getWidth]) * [$plain getHeight] / double($dbu * $dbu)}]
set scan_area [expr {$cell_area + $flops * $growth}]

# Fix the height in whole rows and take the width from the utilization
foreach library [$db getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set margin [expr {2 * $row_height}]
set rows [expr {int(($::env(SLICE_HEIGHT) - 2 * $margin) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_area [expr {($scan_area + $macro_area) / ($::env(SLICE_UTILIZATION) / 100.0)}]

# Round the width up to 0.432 um, a whole number of sites, M1 and M5 tracks
set step 0.432
set core_width [expr {ceil($core_area / $core_height / $step) * $step}]
set die_width [expr {$core_width + 2 * $margin}]

# Take a fixed die width instead where the speed grade gives one
# The faster grade keeps the outline of the first, so that the strip, its
# grid and the macro places stay as they are whatever its synthesis measures.
if {[info exists ::env(SLICE_DIE_WIDTH)] && $::env(SLICE_DIE_WIDTH) ne ""} {
  set die_width $::env(SLICE_DIE_WIDTH)
  set core_width [expr {$die_width - 2 * $margin}]
  puts [format "Slice die width fixed at %.3f um, %.3f um from the synthesized area" \
    $die_width [expr {ceil($core_area / $core_height / $step) * $step + 2 * $margin}]]
}
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Slice cells %.1f um2 (%.1f with %d scan flops), macros %.1f um2" \
  $cell_area $scan_area $flops $macro_area]
puts [format "Slice die %.3f x %.3f um, core %.3f x %.3f um (%d rows) at %s%%" \
  $die_width $die_height $core_width $core_height $rows $::env(SLICE_UTILIZATION)]

# Keep SLVT out of the floorplan's timing repair, which reads no list of
# cells to leave out, where the speed grade lets only its swap step place it
if {[info exists ::env(SLVT_BUDGET)] && $::env(SLVT_BUDGET) ne ""} {
  set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
}
