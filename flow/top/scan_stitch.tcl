# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reg_clock [[$block findBTerm clk_reg] getNet]

# Place the cells once, without timing
# The pins are fixed, so the flow has skipped its placement without pins.
global_placement -density [place_density_with_lb_addon]

# Add a spare unit for each slice's band, held beside its isolation copy
set slice_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xsp_slice"} {
    incr slice_count
  }
}
for {set slice 0} {$slice < $slice_count} {incr slice} {
  lappend ::env(SPARE_UNITS) band$slice=u_iso$slice.*
  lappend ::env(SPARE_HOLD) band$slice
}

# Add the spare clusters, whose flops join the chains below
source $::env(XSP_ROOT)/flow/spares/clusters.tcl

# Collect the scan flops with their centres, by clock
# The top has the last four chains: the clk_reg flops make up the last one
# and the clk_core flops the three before it.
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set flop [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[[$inst findITerm CLK] getNet] eq $reg_clock} {
    lappend reg_flops $flop
  } else {
    lappend core_flops $flop
  }
}

# Order flops in bands of 5.4 um from south to north, each band swept the other way
proc sweep_order {flops} {
  set band 5.4
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set order {}
  foreach item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
    lappend order [lindex $item 0]
  }

  # Put each isolation copy at an odd place from scan_in
  # Every scan flop inverts the chain, so a constant shifted into a chain
  # reaches only the flops at odd places unchanged. The test program sets the
  # copies, and with them the clamps, by shifting a constant in.
  for {set index 1} {$index < [llength $order]} {incr index 2} {
    if {[string match u_iso*.iso_q* [[lindex $order $index] getName]]} {
      set before [expr {$index - 1}]
      set order [lreplace $order $before $index [lindex $order $index] [lindex $order $before]]
    }
  }

  # End no chain on a synchronizer's first stage
  if {[string match *.stage1* [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  return $order
}

# Join scan_in, the flops and scan_out of one chain
proc stitch {bit order} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$bit"]
    $scan_in connect $net
  }
  set index 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${bit}_$index"]
      $output connect $net
    }
    incr index
  }

  # Drive scan_out from the last flop through an AND with scan_en, in place of
  # the tie cell that holds it low in the netlist. Outside shift the port then
  # stays at 0 as in the RTL, and never shows the unknown state of an unreset
  # data flop at the chain's end.
  set port_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$bit"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$bit"]
  [$gate findITerm Y] connect $gated_net
  $gate setDoNotTouch true

  # Buffer the port, as every switching port has a buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$bit"]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $port_net
  $buffer setDoNotTouch true

  puts [format "Scan chain %d: %d flops, %s to %s" $bit [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Cut the clk_core flops into thirds by x, west to east
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set reg_chain [expr {$chains - 1}]
set core_flops [lsort -real -index 1 $core_flops]
set total [llength $core_flops]
for {set chain 0} {$chain < 3} {incr chain} {
  set first [expr {$chain * $total / 3}]
  set last [expr {($chain + 1) * $total / 3 - 1}]
  stitch [expr {$reg_chain - 3 + $chain}] [sweep_order [lrange $core_flops $first $last]]
}
stitch $reg_chain [sweep_order $reg_flops]

# Connect the new gates' supply pins
global_connect
