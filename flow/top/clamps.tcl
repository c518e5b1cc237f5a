# Slice output clamps at the slice pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the row under a slice that is nearest to its south edge
# Rows are cut back from the slice by the macro halo, so the nearest row can lie
# a few rows below the edge.
proc row_under {block x y} {
  set best "NULL"
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $y || [$box xMin] > $x || [$box xMax] < $x} {
      continue
    }
    if {$best eq "NULL" || [$box yMax] > [[$best getBBox] yMax]} {
      set best $row
    }
  }
  return $best
}

# List the occupied spans of a row, taps included
proc row_spans {block row} {
  set box [$row getBBox]
  set spans {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set ibox [$inst getBBox]
    if {[$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin] && [$ibox xMax] > [$box xMin] && [$ibox xMin] < [$box xMax]} {
      lappend spans [list [$ibox xMin] [$ibox xMax]]
    }
  }
  return $spans
}

proc overlaps {spans x0 x1} {
  foreach span $spans {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 1
    }
  }
  return 0
}

# List the slices of the design and count their outputs
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xsp_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
set slice_outputs 0
foreach mterm [[[ord::get_db] findMaster xsp_slice] getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
    incr slice_outputs
  }
}

set placed 0
set port_buffers 0
for {set slice 0} {$slice < [llength $slices]} {incr slice} {
  set slice_inst [$block findInst u_slice$slice]
  if {$slice_inst eq "NULL"} {
    error "no slice instance u_slice$slice among [llength $slices] slices: $slices"
  }
  set slice_bottom [[$slice_inst getBBox] yMin]
  set row_cache [dict create]

  foreach iterm [$slice_inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "u_slice$slice/$pin drives no net"
    }

    # Each slice output must have exactly one load, the A pin of its clamp
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1 || [[$loads getMTerm] getName] ne "A" ||
        ![string match "u_clamp$slice.u_and_*" [[$loads getInst] getName]]} {
      error "u_slice$slice/$pin: net [$net getName] has [llength $loads] loads, not one clamp of u_clamp$slice"
    }
    set clamp [$loads getInst]

    # Put the clamp's A pin under the slice pin, in the nearest row below the slice
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set row [row_under $block $pin_x $slice_bottom]
    if {$row eq "NULL"} {
      error "no row under u_slice$slice/$pin"
    }
    if {![dict exists $row_cache $row]} {
      dict set row_cache $row [row_spans $block $row]
    }
    set spans [dict get $row_cache $row]
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set master [$clamp getMaster]
    set width [$master getWidth]
    set a_offset 0
    foreach mpin [[$master findMTerm A] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set a_offset [expr {([$geometry xMin] + [$geometry xMax]) / 2}]
      }
    }

    # Step along the row, a site at a time on alternate sides, to the first free place
    set origin [expr {[$row_box xMin] + round(double($pin_x - $a_offset - [$row_box xMin]) / $site) * $site}]
    set x "NULL"
    for {set step 0} {$step < 200} {incr step} {
      foreach candidate [list [expr {$origin + $step * $site}] [expr {$origin - $step * $site}]] {
        if {$candidate >= [$row_box xMin] && $candidate + $width <= [$row_box xMax] &&
            ![overlaps $spans $candidate [expr {$candidate + $width}]]} {
          set x $candidate
          break
        }
      }
      if {$x ne "NULL"} {
        break
      }
    }
    if {$x eq "NULL"} {
      error "no free site under u_slice$slice/$pin"
    }
    $clamp setOrient [$row getOrient]
    $clamp setLocation $x [$row_box yMin]
    $clamp setPlacementStatus FIRM
    dict lappend row_cache $row [list $x [expr {$x + $width}]]

    # Buffer a clamp that drives a top port, since port buffering skips a kept driver
    set out_net [[$clamp findITerm Y] getNet]
    if {$out_net ne "NULL" && [llength [$out_net getBTerms]] > 0} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$out_net getName] \
        -buffer_name clamp_out_buffer -net_name clamp_out
      incr port_buffers
    }

    # Keep the clamp and its input net as drawn: no resizing, merging or buffering
    $clamp setDoNotTouch 1
    $net setDoNotTouch 1
    incr placed
  }
}
puts "Clamps placed under their slice pins and kept: $placed, $port_buffers of them buffered to a top port"
set expected [expr {[llength $slices] * $slice_outputs}]
if {$placed != $expected} {
  error "expected $expected slice outputs with a clamp each, found $placed"
}

# Name each slice's enable net after the clamp wrapper's port
# The power intent names u_clamp<n>.enable as each slice's isolation signal.
# Where synthesis gave that net the isolation copy's name, it is renamed.
for {set slice 0} {$slice < [llength $slices]} {incr slice} {
  if {[$block findNet "u_clamp$slice.enable"] ne "NULL"} {
    continue
  }
  set net [$block findNet "u_iso$slice.enable"]
  if {$net eq "NULL"} {
    error "slice $slice has no enable net u_clamp$slice.enable or u_iso$slice.enable"
  }
  $net rename "u_clamp$slice.enable"
  puts "Enable net of slice $slice renamed u_clamp$slice.enable"
}
