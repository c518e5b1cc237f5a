# Clock-path slew of one level

# Read one corner's libraries, the level's routed database and parasitics, and
# one mode's constraints, then read the slew at every pin of every clock net:
# the tree's buffers and inverters, the clock gates and the clock pins of the
# flops and RAMs. The environment gives LIBS, ODB_FILE, SPEF_FILE, SDC_FILE,
# SINK_LIMIT_PS for the clock pins of the sinks, TREE_LIMIT_PS for the pins
# of the tree's own cells, and the names LEVEL, CORNER and MODE for the report.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
source $::env(SDC_FILE)

# Collect the pins of each clock's nets, from its port through the tree's
# buffers, inverters and clock gates to the sinks
set block [ord::get_db_block]
set pins {}
set sink_pins [dict create]
set sinks 0
foreach port {clk_core clk_reg} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    continue
  }
  set nets [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      lappend pins [get_pins [$iterm getName]]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]]} {
        dict set sink_pins [$iterm getName] 1
        incr sinks
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
if {$sinks == 0} {
  error "no clock sink in $::env(ODB_FILE)"
}

# Read each pin's worst slew, rise or fall, against its limit
set worst [dict create sink 0.0 tree 0.0]
set worst_pin [dict create sink "" tree ""]
set over 0
foreach pin $pins {
  set name [get_full_name $pin]
  set kind [expr {[dict exists $sink_pins $name] ? "sink" : "tree"}]
  set limit [expr {$kind eq "sink" ? $::env(SINK_LIMIT_PS) : $::env(TREE_LIMIT_PS)}]
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value > $slew} {
      set slew $value
    }
  }
  if {$slew > [dict get $worst $kind]} {
    dict set worst $kind $slew
    dict set worst_pin $kind $name
  }
  if {$slew > $limit} {
    incr over
    if {$over <= 10} {
      puts [format "FAIL clock slew %s %s %s: %.1f ps at %s %s, over %s ps" $::env(LEVEL) $::env(MODE) $::env(CORNER) \
        $slew $kind $name $limit]
    }
  }
}
puts [format "clock slew %s %s %s: %d sinks, worst %.1f ps at %s (limit %s), %d tree pins, worst %.1f ps at %s (limit %s), %d over" \
  $::env(LEVEL) $::env(MODE) $::env(CORNER) $sinks [dict get $worst sink] [dict get $worst_pin sink] $::env(SINK_LIMIT_PS) \
  [expr {[llength $pins] - $sinks}] [dict get $worst tree] [dict get $worst_pin tree] $::env(TREE_LIMIT_PS) $over]
if {$over > 0} {
  exit 1
}
