# Die outline check

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Shrink the outline for the check's own test, as CHECK_DIE_SHRINK=um
set shrink 0
if {[info exists ::env(CHECK_DIE_SHRINK)]} {
  set shrink [expr {round($::env(CHECK_DIE_SHRINK) * $dbu)}]
  puts "Outline shrunk by $::env(CHECK_DIE_SHRINK) um on every side"
}
set x0 [expr {[$die xMin] + $shrink}]
set y0 [expr {[$die yMin] + $shrink}]
set x1 [expr {[$die xMax] - $shrink}]
set y1 [expr {[$die yMax] - $shrink}]
puts [format "Checking %s: die %.3f %.3f %.3f %.3f um" [$block getName] \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]

set outside {}
set shapes 0
proc check_box {kind name xl yl xh yh} {
  upvar #0 x0 x0 y0 y0 x1 x1 y1 y1 outside outside shapes shapes dbu dbu
  incr shapes
  if {$xl < $x0 || $yl < $y0 || $xh > $x1 || $yh > $y1} {
    lappend outside [format "%s %s (%.3f %.3f %.3f %.3f)" $kind $name \
      [expr {$xl / double($dbu)}] [expr {$yl / double($dbu)}] [expr {$xh / double($dbu)}] [expr {$yh / double($dbu)}]]
  }
}

# Check the supply wires and vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      check_box supply [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# Check the signal wires, where routed
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set rect [$wire getBBox]
    if {$rect ne "NULL" && $rect ne ""} {
      check_box wire [$net getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }
}

# Check the placed instances and the pins
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    check_box instance [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      check_box pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# Report
foreach line [lrange $outside 0 9] {
  puts "outside: $line"
}
if {[llength $outside]} {
  puts "FAIL die: [llength $outside] of $shapes shapes outside the die"
  exit 1
}
puts "PASS die: all $shapes shapes inside the die"
exit 0
