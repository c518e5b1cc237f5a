# SLVT on the cells of the failing setup paths

# slvt_swap swaps cells of the paths that end below MARGIN ps of setup slack
# to their SLVT twins, in rounds, the cells on most of those paths first, until
# no path is below the margin or BUDGET instances of the block are SLVT. The
# synchronizers' and the reset's flops, clock gates, clock buffers, spares, the
# clamps and hold buffers keep their masters, since a faster hold buffer would
# undo its padding. Hold is repaired after each swap. The swap keeps
# each cell's footprint, so no cell moves.
proc slvt_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base vt]} {
    return ""
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

proc slvt_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc slvt_swap {budget margin {rounds 12}} {
  set block [ord::get_db_block]
  set used [slvt_count]
  puts [format "SLVT before the swap: %d instances, budget %d, margin %.1f ps" $used $budget $margin]
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max $margin]
    if {[llength $paths] == 0} {
      break
    }

    # Count the paths through each cell that can take SLVT
    set weight [dict create]
    foreach path $paths {
      set seen [dict create]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq ""} {
          continue
        }
        set name [get_full_name $inst]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        dict incr weight $name
      }
    }

    # Swap the cells on most paths first, at most a third of what is left
    set room [expr {$budget - $used}]
    if {$room <= 0} {
      break
    }
    set limit [expr {max(1, $room / 3)}]
    set swapped 0
    foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $weight] {
      if {$swapped >= $limit} {
        break
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [string match spare_* $name] || [string match *u_clamp* $name]
            || [string match hold* $name] || [string match ack_pad* $name]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isSequential] && (![string match SDFH* [$master getName]] || [string match *sync* $name])} {
        continue
      }
      if {[string match ICG* [$master getName]] || [string match *clkbuf* $name] \
            || [string match clkload* $name] || [$master getType] ne "CORE"} {
        continue
      }
      set twin [slvt_master $master]
      if {$twin eq "" || $twin eq "NULL"} {
        continue
      }
      replace_cell [get_cells $name] [get_lib_cells */[$twin getName]]
      incr swapped
    }
    incr used $swapped
    puts [format "SLVT round %d: %d paths under %.1f ps, worst %.1f ps, %d cells swapped, %d SLVT" \
      $round [llength $paths] $margin [worst_slack -max] $swapped $used]
    if {$swapped == 0} {
      break
    }
  }
  puts [format "SLVT after the swap: %d instances, worst setup %.1f ps" $used [worst_slack -max]]
}

# Run the swap where the speed grade gives a budget, and write its figures
proc slvt_step {name} {
  if {![info exists ::env(SLVT_BUDGET)] || $::env(SLVT_BUDGET) eq ""} {
    return
  }
  set area_before [rsz::design_area]
  slvt_swap $::env(SLVT_BUDGET) $::env(SLVT_MARGIN)
  set report [open $::env(REPORTS_DIR)/slvt_$name.txt w]
  puts $report [format "SLVT %s: %d instances of %d, budget %d, worst setup %.1f ps, cell area %.1f um2 (%.1f before)" \
    $name [slvt_count] [llength [[ord::get_db_block] getInsts]] $::env(SLVT_BUDGET) [worst_slack -max] \
    [expr {[rsz::design_area] * 1e12}] [expr {$area_before * 1e12}]]
  close $report
}

# SLVT on the routed top
# After detailed routing the extracted wires can leave a few paths short of
# what the estimates at global route promised. Cells keep their footprint, so
# the routing stays as it is. Besides the cells that slvt_swap takes, hold
# buffers on a failing path are swapped too where their hold slack allows it,
# since repair pads some endpoints well past their need and the padding then
# lies on setup paths. A swap that leaves a hold path under the margin is taken
# back.
proc slvt_routed_swap {budget margin hold_margin} {
  set block [ord::get_db_block]
  set used [slvt_count]
  set swapped {}
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
  puts [format "SLVT on the routed top: %d paths under %.1f ps, worst %.1f ps, hold %.1f ps" \
    [llength $paths] $margin [worst_slack -max] [worst_slack -min]]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      set name [get_full_name $inst]
      if {[lsearch -exact $swapped $name] >= 0 || $used >= $budget} {
        continue
      }
      set db_inst [$block findInst $name]
      if {$db_inst eq "NULL" || [$db_inst isDoNotTouch] || [string match spare_* $name] || [string match *u_clamp* $name]
            || [string match ack_pad* $name]} {
        continue
      }
      set master [$db_inst getMaster]
      if {[$master isSequential] && (![string match SDFH* [$master getName]] || [string match *sync* $name])} {
        continue
      }
      if {[string match ICG* [$master getName]] || [string match *clkbuf* $name] \
            || [string match clkload* $name] || [$master getType] ne "CORE"} {
        continue
      }
      set twin [slvt_master $master]
      if {$twin eq "" || $twin eq "NULL"} {
        continue
      }
      replace_cell [get_cells $name] [get_lib_cells */[$twin getName]]
      lappend swapped $name [$master getName]
      incr used
    }
  }

  # Take back the swaps on hold paths under the margin
  set taken_back 0
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      set name [get_full_name $inst]
      set at [lsearch -exact $swapped $name]
      if {$at >= 0 && $at % 2 == 0} {
        replace_cell [get_cells $name] [get_lib_cells */[lindex $swapped [expr {$at + 1}]]]
        set swapped [lreplace $swapped $at [expr {$at + 1}]]
        incr taken_back
      }
    }
  }
  puts [format "SLVT on the routed top: %d cells swapped, %d taken back, worst setup %.1f ps, hold %.1f ps" \
    [expr {[llength $swapped] / 2}] $taken_back [worst_slack -max] [worst_slack -min]]
  return [expr {[llength $swapped] / 2}]
}
