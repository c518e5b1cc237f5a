# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SLICE_SCAN_CHAINS)

# Place the cells once, without timing
# The pins are fixed, so the flow has skipped its placement without pins, and
# the flops have no place yet.
global_placement -density [place_density_with_lb_addon]

# Add the spare clusters, whose flops join the chains below
source $::env(XSP_ROOT)/flow/spares/clusters.tcl

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
set total [llength $flops]
if {$total < $chains} {
  error "only $total scan flops for $chains chains"
}

# Cut them into quarters by x, one chain each, west to east
set flops [lsort -real -index 1 $flops]
set top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set band 5.4
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]

  # Order a quarter north to south in bands, each band swept the other way
  set keyed {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set row [expr {int(($top - $y) / $band)}]
    set sweep [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst $row $sweep]
  }
  set order {}
  foreach item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
    lappend order [lindex $item 0]
  }

  # End no chain on a synchronizer's first stage
  if {[string match *.stage1* [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  # Join scan_in, the flops and scan_out
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  set index 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_$index"]
      $output connect $net
    }
    incr index
  }

  # Drive scan_out from the last flop through an AND with scan_en, in place of
  # the tie cell that holds it low in the netlist. Outside shift the port then
  # stays at 0 as in the RTL, and never shows the unknown state of an unreset
  # data flop at the chain's end.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      odb::dbInst_destroy $tie
    }
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated_net
  $gate setDoNotTouch true

  # Buffer the port, as every switching port has a buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $port_net
  $buffer setDoNotTouch true

  puts [format "Scan chain %d: %d flops, %s to %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Connect the new gates' supply pins
global_connect
