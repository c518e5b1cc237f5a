# Metal ECO: rewire spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 0_start.odb 0_start.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
source [file join [file dirname [info script]] cells.tcl]

set block [ord::get_db_block]
write_cells $::env(REPORTS_DIR)/eco_cells_start.txt

# Read the patch
source $::env(ECO_PATCH)
foreach name {eco_spares eco_nets eco_connections eco_open} {
  if {![info exists $name]} {
    error "ECO: the patch sets no $name"
  }
}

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

# Read the spare cells of the start, by cluster
set spares [dict create]
set spare_file [open $::env(SPARE_LIST)]
gets $spare_file
while {[gets $spare_file line] >= 0} {
  lassign [split $line ,] cluster clock name master role
  dict set spares $name [list $cluster $master $role]
}
close $spare_file
puts "ECO: [dict size $spares] spare cells in [file tail $::env(SPARE_LIST)]"

# Each named spare must be a free gate of its cluster: outputs open, and every
# input on the cluster's tie net
set faults {}
set used [dict create]
foreach spare $eco_spares {
  lassign $spare name master cluster purpose
  if {[llength $spare] != 4} {
    lappend faults "spare entry {$spare} has not four fields"
    continue
  }
  if {[dict exists $used $name]} {
    lappend faults "spare $name is named twice"
    continue
  }
  if {![dict exists $spares $name] || ![dict exists $instances $name]} {
    lappend faults "$name is no spare cell of the start"
    continue
  }
  lassign [dict get $spares $name] spare_cluster spare_master role
  set inst [dict get $instances $name]
  if {$spare_cluster ne $cluster} {
    lappend faults "$name is a spare of cluster $spare_cluster, not of $cluster"
  }
  if {[[$inst getMaster] getName] ne $master || $spare_master ne $master} {
    lappend faults "$name is a [[$inst getMaster] getName], not a $master"
  }
  if {$role ne "gate"} {
    lappend faults "$name is the $role of its cluster, not a spare gate"
  }
  set tie_name spare_${spare_cluster}_tie_net
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [plain [$net getName]]}]
    if {[$iterm isOutputSignal] && $net_name ne ""} {
      lappend faults "$name/$pin already drives $net_name"
    } elseif {[$iterm isInputSignal] && $net_name ne $tie_name} {
      lappend faults "$name/$pin is on $net_name, not on the tie net $tie_name"
    }
  }
  dict set used $name [list $master $spare_cluster $purpose]
}

# Every moved pin must be a signal pin that leaves a tie, an old signal net or
# nothing, and every net it joins must be a signal net of the start or a new one
foreach name $eco_nets {
  if {[dict exists $nets $name]} {
    lappend faults "new net $name exists in the start"
  }
}
set moves {}
set named {}
foreach {entries size} [list $eco_connections 3 $eco_open 2] {
  foreach connection $entries {
    lassign $connection name pin net_name
    if {[llength $connection] != $size} {
      lappend faults "entry {$connection} has not $size fields"
      continue
    }
    if {"$name/$pin" in $named} {
      lappend faults "$name/$pin is named twice"
      continue
    }
    lappend named $name/$pin
    if {![dict exists $instances $name]} {
      lappend faults "no instance $name"
      continue
    }
    set inst [dict get $instances $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      lappend faults "$name has no signal pin $pin"
      continue
    }
    if {[dict exists $spares $name] && ![dict exists $used $name]} {
      lappend faults "$name is a spare cell that the patch does not name in eco_spares"
    }
    set present [$iterm getNet]
    if {$present ne "NULL" && ([$present getSigType] ne "SIGNAL" || [$present isSpecial])} {
      lappend faults "$name/$pin is on the [string tolower [$present getSigType]] net [$present getName]"
    }
    if {$net_name ne ""} {
      if {[dict exists $nets $net_name]} {
        set target [dict get $nets $net_name]
        if {[$target getSigType] ne "SIGNAL" || [$target isSpecial]} {
          lappend faults "$net_name is a [string tolower [$target getSigType]] net"
        }
      } elseif {$net_name ni $eco_nets} {
        lappend faults "net $net_name is neither in the start nor in eco_nets"
      }
    } elseif {[$iterm isInputSignal]} {
      lappend faults "$name/$pin is an input, which eco_open would leave floating"
    }
    lappend moves [list $iterm $net_name]
  }
}
foreach name $eco_nets {
  if {[lsearch -index 2 -exact $eco_connections $name] < 0} {
    lappend faults "new net $name has no pin"
  }
}
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "ECO: $fault"
  }
  error "ECO: the patch does not fit the start, faults: [llength $faults]"
}
puts "ECO: [dict size $used] spares, [llength $eco_nets] new nets, [llength $moves] pins to move"

# Open an incremental global route, which routes the changed nets at its end
global_route -start_incremental

# Lift dont_touch from the cells and nets that change, to set it again after
# The spares and their tie nets are kept from the repairs that way, and
# odb refuses to rewire them (ODB-0369, ODB-0370).
set kept {}
foreach move $moves {
  lassign $move iterm
  foreach object [list [$iterm getInst] [$iterm getNet]] {
    if {$object ne "NULL" && [$object isDoNotTouch] && $object ni $kept} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
}

# Take every moved pin off its present net
set changed [dict create]
foreach move $moves {
  lassign $move iterm
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set changed [plain [$net getName]] $net
    $iterm disconnect
  }
}

# Create the new nets and join each pin to its net
foreach name $eco_nets {
  dict set nets $name [odb::dbNet_create $block $name]
}
foreach move $moves {
  lassign $move iterm net_name
  if {$net_name ne ""} {
    set net [dict get $nets $net_name]
    if {[$net isDoNotTouch] && $net ni $kept} {
      $net setDoNotTouch 0
      lappend kept $net
    }
    $iterm connect $net
    dict set changed $net_name $net
  }
}
foreach object $kept {
  $object setDoNotTouch 1
}

# Each changed net must have one driver, and a load unless it is a tie net
# that the spares have left
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers == 0 && $loads == 0} {
    puts "ECO: remove net $name, which has no pin left"
    odb::dbNet_destroy $net
    dict unset changed $name
  } elseif {$drivers != 1} {
    lappend faults "net $name has $drivers drivers"
  } elseif {$loads == 0 && ![string match spare_*_tie_net $name]} {
    lappend faults "net $name has no load"
  }
}
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "ECO: $fault"
  }
  error "ECO: the rewired nets are not sound, faults: [llength $faults]"
}

# Destroy the wires of every changed net, tie nets included, and route them again
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "ECO: net $name, [llength [$net getITerms]] pins, to be routed again"
}
global_route -end_incremental

# No cell may have been added, removed, resized, moved or turned
check_cells $::env(REPORTS_DIR)/eco_cells_start.txt

# Record the spares used and the changed nets
set report [open $::env(REPORTS_DIR)/eco_spares.txt w]
foreach name [lsort [dict keys $used]] {
  lassign [dict get $used $name] master cluster purpose
  lassign [[dict get $instances $name] getLocation] x y
  puts $report [list $name $master $cluster $x $y $purpose]
}
close $report
set report [open $::env(REPORTS_DIR)/eco_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  if {$name in $eco_nets} {
    set kind new
  } elseif {[string match spare_*_tie_net $name]} {
    set kind tie
  } else {
    set kind rewired
  }
  puts $report [list $name $kind [[dict get $changed $name] getName]]
}
close $report

orfs_write_db $::env(RESULTS_DIR)/1_eco_edit.odb
