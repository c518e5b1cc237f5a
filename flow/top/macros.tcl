# Slices, RAMs and clamp regions

source [file join [file dirname [info script]] strip.tcl]

set block [ord::get_db_block]

proc microns_to_dbu {value} {
  return [expr {round($value * $strip::dbu)}]
}

# Place the slices in one row, the eastern half mirrored
# Each goes exactly where strip.tcl puts it, and every signal pin is then checked
# against the top's tracks of its layer. A mirrored slice can have its M5 pins on
# track or its M3 pins, never both, since the two grids have different offsets.
set tracks {}
set off_track 0
foreach slice $strip::slices {
  set name u_slice$slice
  place_macro -macro_name $name -location [list [lindex $strip::slice_x $slice] $strip::slice_y] \
    -orientation [lindex $strip::slice_orient $slice] -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus LOCKED
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    if {![dict exists $tracks [$layer getName]]} {
      set grid [$block findTrackGrid $layer]
      dict set tracks [$layer getName] [lsort -integer [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]]
    }
    set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    if {[lsearch -sorted -integer [dict get $tracks [$layer getName]] $centre] < 0} {
      puts "Pin $name/[$mterm getName] is off the [$layer getName] tracks"
      incr off_track
    }
  }
}
puts "Slice pins off track: $off_track"

# Find the top's RAMs by their masters
set snapshots {}
set windows {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend snapshots [$inst getName] }
    fakeram7_256x32 { lappend windows [$inst getName] }
  }
}
set snapshots [lsort -dictionary $snapshots]
if {[llength $snapshots] != 4 || [llength $windows] != 1} {
  error "expected four snapshot RAMs and one window RAM, found $snapshots and $windows"
}

# Place the snapshot RAMs in the south half
# They stand in two pairs whose pin edges face a shared channel (R0 has the pins on
# the west edge, MY on the east edge). The south channel stays free under them for
# the readback buses.
set snapshot_width [expr {[[[$block findInst [lindex $snapshots 0]] getMaster] getWidth] / double($strip::dbu)}]
set pin_channel $::env(TOP_PIN_CHANNEL)
set snapshot_x [list \
  $strip::region_x0 \
  [expr {$strip::region_x0 + $snapshot_width + $pin_channel}] \
  [expr {$strip::region_x1 - 2 * $snapshot_width - $pin_channel}] \
  [expr {$strip::region_x1 - $snapshot_width}]]
set snapshot_orient {MY R0 MY R0}
foreach name $snapshots x $snapshot_x orient $snapshot_orient {
  place_macro -macro_name $name -location [list [strip::snap $x] $strip::slice_y] -orientation $orient
  [$block findInst $name] setPlacementStatus LOCKED
}

# Place the window RAM in the north half, centred, under the north channel
set window [$block findInst [lindex $windows 0]]
set window_width [expr {[[$window getMaster] getWidth] / double($strip::dbu)}]
set window_height [expr {[[$window getMaster] getHeight] / double($strip::dbu)}]
set window_x [expr {($strip::region_x0 + $strip::region_x1 - $window_width) / 2}]
set window_y [expr {$strip::die_height - $strip::channel - $window_height}]
place_macro -macro_name [lindex $windows 0] -location [list [strip::snap $window_x] [strip::snap $window_y]] \
  -orientation R0
$window setPlacementStatus LOCKED

# Keep each slice's port registers and clamps beside its pins
# Each slice's input registers (with the gates before their D pins) sit in a band of
# the north channel along the slice's input pins, its clamps and output registers in
# a band of the south channel along its output pins. The rest of each channel is left
# to the repeaters of the long wires, since the placer keeps other cells out of a band.
proc make_region {name boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box { microns_to_dbu $value }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  return [odb::dbGroup_create $region $name]
}

# Mark the members, so that cells which repair adds to a region later can be told apart
proc add_member {group inst} {
  $group addInst $inst
  odb::dbBoolProperty_create $inst floorplan_region 1
}

proc is_register {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK GCLK}} {
      return 1
    }
  }
  return 0
}

# Add the cell that drives a pin, and so on back for depth levels of cells
proc pull_in {group iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  foreach driver [$net getITerms] {
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || [$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore]} {
      continue
    }
    add_member $group $inst
    if {$depth <= 1} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] ni {CLK ENA SE}} {
        pull_in $group $input [expr {$depth - 1}]
      }
    }
  }
}

set band [expr {$::env(TOP_PORT_ROWS) * $strip::row_height}]
set slice_top [expr {$strip::slice_y + $strip::slice_height}]
foreach slice $strip::slices {
  set x0 [lindex $strip::slice_x $slice]
  set x1 [expr {$x0 + $strip::slice_width}]
  set north [make_region north$slice [list [list $x0 $slice_top $x1 [expr {$slice_top + $band}]]]]
  set south [make_region south$slice [list [list $x0 [expr {$strip::slice_y - $band}] $x1 $strip::slice_y]]]
  set slice_inst [$block findInst u_slice$slice]

  # Add the registers that drive the slice's inputs, with the inverters after them and
  # the gates before their D pins, and the slice's clock gate
  foreach iterm [$slice_inst getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      pull_in $north $iterm 3
    }
  }

  # Add the clamps, the slice's isolation copy, and the registers that take the
  # clamped outputs
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "u_clamp$slice.*" $name] || [string match "u_iso$slice.*" $name]} {
      add_member $south $inst
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "u_port$slice.*" $name] && [$inst getGroup] eq "NULL" && [is_register $inst]} {
      add_member $south $inst
      pull_in $south [$inst findITerm D] 2
    }
  }
  puts [format "Slice %d: %d cells in the north channel, %d in the south channel" $slice \
    [llength [$north getInsts]] [llength [$south getInsts]]]
}
