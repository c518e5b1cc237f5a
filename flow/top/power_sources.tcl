# Sign-off power sources under the bumps

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Lay out the bumps: 50 um pitch, 16 um pads, centred on the die
set pitch 50.0
set pad 16.0
set columns [expr {int(($die_width - $pad) / $pitch) + 1}]
set rows [expr {int(($die_height - $pad) / $pitch) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $pitch) / 2}]

# Find the middle, from the east edge of the inner west slice to the west edge
# of the inner east slice
set slice_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xsp_slice"} {
    incr slice_count
  }
}
set inner_west [$block findInst u_slice[expr {$slice_count / 2 - 1}]]
set inner_east [$block findInst u_slice[expr {$slice_count / 2}]]
if {$slice_count < 2 || $inner_west eq "NULL" || $inner_east eq "NULL"} {
  error "expected the slices u_slice0 to u_slice[expr {$slice_count - 1}], found $slice_count"
}
set middle_x0 [expr {[[$inner_west getBBox] xMax] / double($dbu)}]
set middle_x1 [expr {[[$inner_east getBBox] xMin] / double($dbu)}]

# Collect the M9 straps of each supply
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps [$net getName] [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }
}

# Assign each site and take points on its straps across the pad
# Alternate sites are VSS. Over the middle the others are VDD, and over the
# slices they alternate between VDD_SW and VDD.
set sources {}
set counts {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    if {($row + $column) % 2 == 0} {
      set net VSS
    } elseif {$x >= $middle_x0 && $x <= $middle_x1} {
      set net VDD
    } elseif {($row + $column) % 4 == 1} {
      set net VDD_SW
    } else {
      set net VDD
    }
    dict incr counts $net
    set found 0
    foreach strap [dict get $straps $net] {
      lassign $strap low high
      set centre [expr {($low + $high) / 2}]
      if {abs($centre - $x) > $pad / 2} {
        continue
      }
      foreach offset {-6.0 0.0 6.0} {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $centre [expr {$y + $offset}]]
      }
      incr found
    }
    if {!$found} {
      error [format "no M9 strap of %s under the bump at %.1f, %.1f um" $net $x $y]
    }
  }
}

# Write the table
set channel [open $::env(SOURCES) w]
puts $channel "# Sign-off power sources of the top: points on the M9 straps under each bump."
puts $channel "# Written by flow/top/power_sources.tcl from the floorplan, for $columns x $rows bumps."
puts $channel ""
puts $channel {[power.sources]}
foreach net [lsort [dict keys $sources]] {
  puts $channel "$net = \["
  puts $channel "  [join [dict get $sources $net] ",\n  "],"
  puts $channel "\]"
}
close $channel
dict for {net count} $counts {
  puts "$net: $count bumps, [llength [dict get $sources $net]] points"
}
