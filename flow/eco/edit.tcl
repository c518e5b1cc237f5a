# ECO: power request register

source $::env(SCRIPTS_DIR)/load.tcl
load_design 0_start.odb 0_start.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Index instances and nets by their names without escapes, as the patch gives them
proc plain {name} {
  return [string map {\\ {}} $name]
}
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [plain [$net getName]] $net
}
foreach name [concat [list $eco_register] $eco_remove] {
  if {![dict exists $instances $name]} {
    error "ECO: no instance $name in the start database"
  }
}

set register [dict get $instances $eco_register]
lassign [$register getLocation] home_x home_y
puts "ECO: register $eco_register at ([expr {$home_x / double($dbu)}], [expr {$home_y / double($dbu)}])"

# Open an incremental global route, which routes the changed nets at its end
global_route -start_incremental

# Free the sites around the register by removing the fillers there
set window [expr {15 * $dbu}]
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {abs($x - $home_x) <= $window && abs($y - $home_y) <= $window} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "ECO: removed $fillers fillers within 15 um of the register"

# Remove the gates that the new cone no longer uses, noting the nets they touched
set changed [dict create]
foreach name $eco_remove {
  set inst [dict get $instances $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed [$net getName] $net
    }
  }
  puts "ECO: remove $name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  dict unset instances $name
}

# Create the new gates on the register's place, and their nets
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $home_x $home_y
  $inst setPlacementStatus PLACED
  dict set instances $name $inst
  lappend added $inst
  puts "ECO: add $name $master_name"
}
foreach name $eco_nets {
  dict set nets $name [odb::dbNet_create $block $name]
}

# Connect them as the patch says
foreach connection $eco_connections {
  lassign $connection cell pin net_name
  if {![dict exists $nets $net_name]} {
    error "ECO: no net $net_name"
  }
  set net [dict get $nets $net_name]
  [[dict get $instances $cell] findITerm $pin] connect $net
  dict set changed [$net getName] $net
}

# Move the register's D pin onto the new cone
set d_pin [$register findITerm D]
set old_d [$d_pin getNet]
$d_pin disconnect
$d_pin connect [dict get $nets $eco_d_net]
dict set changed [$old_d getName] $old_d

# Give the clamp enable its name from the RTL
# Synthesis named the net after the first clamp's port, and the power intent
# names it clamp_enable as its isolation signal.
if {![dict exists $nets clamp_enable]} {
  if {![dict exists $nets u_clamp0.enable]} {
    error "ECO: no clamp enable net"
  }
  set enable [dict get $nets u_clamp0.enable]
  puts "ECO: rename net u_clamp0.enable to clamp_enable"
  $enable rename clamp_enable
}

# Remove the nets that are left without pins
foreach name [dict keys $changed] {
  set net [dict get $changed $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    puts "ECO: remove net $name"
    odb::dbNet_destroy $net
    dict unset changed $name
  }
}
global_connect

# Place the new gates in free sites near the register, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "ECO: placed %s at (%.3f, %.3f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
check_placement -verbose

# Destroy the wires of the nets whose pins changed, and route them again
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "ECO: net $name, [llength [$net getITerms]] pins, to be routed again"
}
global_route -end_incremental

# Record the changed cells and nets for the run record and the sign-off configuration
set report [open $::env(REPORTS_DIR)/eco_changes.txt w]
foreach name $eco_remove {
  puts $report "removed $name"
}
foreach inst $added {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name [lsort [dict keys $changed]] {
  puts $report "net $name"
}
close $report

orfs_write_db $::env(RESULTS_DIR)/1_eco_edit.odb
