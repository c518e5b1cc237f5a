# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_dir [file dirname [info script]]

# Read the mix of one cluster
set mix {}
set mix_file [open [file join $spare_dir mix.txt]]
foreach line [split [read $mix_file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line master count
  if {[$db findMaster $master] eq "NULL"} {
    error "spare mix: no master $master"
  }
  lappend mix $master $count
}
close $mix_file
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# Index the rows by their lowest y, in row heights
# Hooks are sourced inside a procedure, so the index lives in the global namespace.
set rows {}
set ::spare_row_base ""
foreach row [$block getRows] {
  lappend rows $row
  set box [$row getBBox]
  set ::spare_row_height [expr {[$box yMax] - [$box yMin]}]
  if {$::spare_row_base eq "" || [$box yMin] < $::spare_row_base} {
    set ::spare_row_base [$box yMin]
  }
}
set ::spare_rows_at [dict create]
foreach row $rows {
  dict lappend ::spare_rows_at [expr {([[$row getBBox] yMin] - $::spare_row_base) / $::spare_row_height}] $row
}

# List the rows that a span of y crosses
proc rows_between {y0 y1} {
  set found {}
  for {set key [expr {($y0 - $::spare_row_base) / $::spare_row_height}]} \
      {$::spare_row_base + $key * $::spare_row_height < $y1} {incr key} {
    if {[dict exists $::spare_rows_at $key]} {
      lappend found {*}[dict get $::spare_rows_at $key]
    }
  }
  return $found
}

# Note every fixed span of each row, taps, clamps and macros included
set spans [dict create]
foreach row $rows {
  dict set spans $row {}
}
set boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    lappend boxes [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend boxes [$blockage getBBox]
  }
}
foreach box $boxes {
  foreach row [rows_between [$box yMin] [$box yMax]] {
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin]} {
      dict lappend spans $row [list [$box xMin] [$box xMax]]
    }
  }
}

# Find the free place nearest to a point for a master, row by row
proc free_place {spans master x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [$master getWidth]
  set best {}
  foreach row [rows_between [expr {$y - 4 * $dbu}] [expr {$y + 4 * $dbu}]] {
    set box [$row getBBox]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$dy > 4 * $dbu || $x < [$box xMin] - 20 * $dbu || $x > [$box xMax] + 20 * $dbu} {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      set found ""
      foreach candidate [list [expr {$origin + $step * $site}] [expr {$origin - $step * $site}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
          continue
        }
        set clear 1
        foreach span [dict get $spans $row] {
          if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set found $candidate
          break
        }
      }
      if {$found ne ""} {
        set cost [expr {abs($found + $width / 2 - $x) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $found]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free site for [$master getName] near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
  }
  return [lrange $best 1 2]
}

# Add a cell on a fixed place and note its span
proc place_spare {block spans_name master name x y} {
  upvar $spans_name spans
  lassign [free_place $spans $master $x $y] row place_x
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $place_x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  dict lappend spans $row [list $place_x [expr {$place_x + [$master getWidth]}]]
  return $inst
}

# Sample the rows every 2 um along, every fourth row, for the coverage
set samples [open $::env(RESULTS_DIR)/spare_samples.txt w]
foreach row $rows {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {(([$box yMin] - $::spare_row_base) / $::spare_row_height) % 4 != 0} {
    continue
  }
  for {set x [expr {[$box xMin] + $dbu}]} {$x < [$box xMax]} {incr x [expr {2 * $dbu}]} {
    puts $samples [format "%.3f %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
close $samples

# Find each control unit's centroid from its cells
set clusters {}
set held [expr {[info exists ::env(SPARE_HOLD)] ? $::env(SPARE_HOLD) : {}}]
foreach unit $::env(SPARE_UNITS) {
  lassign [split $unit =] name pattern clock
  if {$clock eq ""} {
    set clock clk_core
  }
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isCore]} {
      # Fix a held unit's cells where they stand, so that the cluster stays beside them
      if {$name in $held} {
        set box [$inst getBBox]
        lassign [free_place $spans [$inst getMaster] [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}]] row place_x
        $inst setOrient [$row getOrient]
        $inst setLocation $place_x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        dict lappend spans $row [list $place_x [expr {$place_x + [[$inst getMaster] getWidth]}]]
        puts "Spare cluster $name: [$inst getName] fixed at its place"
      }
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "spare unit $name: no cell matches $pattern"
  }
  lappend clusters [list $name $clock [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] $pattern]
  puts [format "Spare cluster %s at the centroid of %d cells of %s" $name $count $pattern]
}

# Spread further clusters until every row lies within reach of one
# The margin allows for the cluster's own size and for cells that move after it.
set reach [expr {$::env(SPARE_RADIUS) - $::env(SPARE_MARGIN)}]
set fixed [open $::env(RESULTS_DIR)/spare_units.txt w]
foreach cluster $clusters {
  puts $fixed "[lindex $cluster 2] [lindex $cluster 3]"
}
close $fixed
puts [exec python3 [file join $spare_dir cover.py] $::env(RESULTS_DIR)/spare_samples.txt \
  $::env(RESULTS_DIR)/spare_units.txt $reach 4 $::env(RESULTS_DIR)/spare_spread.txt]
set spread_file [open $::env(RESULTS_DIR)/spare_spread.txt]
set index 0
foreach line [split [string trim [read $spread_file]] "\n"] {
  if {$line ne ""} {
    lassign $line x y
    lappend clusters [list spread$index clk_core $x $y {}]
    incr index
  }
}
close $spread_file

# Build each cluster: its tie cell first, then the mix around it
set scan_enable [[$block findBTerm scan_en] getNet]
set record [open $::env(RESULTS_DIR)/spares.csv w]
puts $record "cluster,clock,instance,master,role,x,y,orient"
set cluster_record [open $::env(RESULTS_DIR)/spare_clusters.csv w]
puts $cluster_record "cluster,clock,x,y,unit"
set total 0
foreach cluster $clusters {
  lassign $cluster name clock x y pattern
  puts $cluster_record [format "%s,%s,%.3f,%.3f,%s" $name $clock $x $y $pattern]
  set point_x [expr {round($x * $dbu)}]
  set point_y [expr {round($y * $dbu)}]
  set clock_net [[$block findBTerm $clock] getNet]

  set tie [place_spare $block spans $tie_master spare_${name}_tie $point_x $point_y]
  set tie_net [odb::dbNet_create $block spare_${name}_tie_net]
  [$tie findITerm L] connect $tie_net
  set members [list [list $tie tie]]

  set index 0
  foreach {master_name count} $mix {
    set master [$db findMaster $master_name]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [place_spare $block spans $master spare_${name}_$index $point_x $point_y]
      incr index
      set role gate
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        switch [$mterm getName] {
          CLK { $iterm connect $clock_net; set role flop }
          SE { $iterm connect $scan_enable }
          SI { }
          default { $iterm connect $tie_net }
        }
      }
      lappend members [list $inst $role]
    }
  }

  # Keep every spare but the flop, which the tree builder must be free to clock
  $tie_net setDoNotTouch 1
  foreach member $members {
    lassign $member inst role
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
    set location [$inst getLocation]
    puts $record [format "%s,%s,%s,%s,%s,%d,%d,%s" $name $clock [$inst getName] [[$inst getMaster] getName] $role \
      [lindex $location 0] [lindex $location 1] [$inst getOrient]]
    incr total
  }
}
close $record
close $cluster_record
global_connect
puts "Spare clusters: [llength $clusters], spare cells: $total"
