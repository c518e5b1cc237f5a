# Scan flop swap

# The reset synchronizer's flops (DFFASRHQNx1) stay as they are. SDFHx1 has
# only QN, like DFFHQNx1, so the chains invert from flop to flop. Every drive
# of DFFHQN is swapped, because the floorplan's timing repair runs ahead of
# this script without the dont-use list and sizes some flops up.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_(.+)$} $master -> vt]} {
    continue
  }

  # Note the name and the nets of the plain flop
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }

  # Build the scan flop of the same threshold voltage under the same name
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Scan flops: $swapped"
