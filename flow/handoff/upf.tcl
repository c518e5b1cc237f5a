# Power intent on the routed top

set upf_file $::env(UPF_FILE)
set out_upf $::env(OUT_UPF)
set failures 0
if {![file readable $upf_file]} {
  puts "FAIL no UPF at $upf_file"
  exit 1
}

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

# Read the libraries and the routed top
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Read the UPF and write it back, with every message of both kept
file delete $out_upf
close [file tempfile messages_file]
puts "reading $upf_file"
log_begin $messages_file
set read_status [catch {read_upf -file $upf_file} read_error]
if {!$read_status} {
  set write_status [catch {write_upf $out_upf} write_error]
}
log_end
if {$read_status} {
  fail "the UPF read stopped: $read_error"
} elseif {$write_status} {
  fail "the UPF write stopped: $write_error"
} else {
  puts "wrote $out_upf"
}

# Fail on any warning or error of the read or the write
set handle [open $messages_file]
set messages [split [read $handle] \n]
close $handle
file delete $messages_file
foreach line $messages {
  if {[regexp {^\[(WARNING|ERROR|CRITICAL)|^(Warning|Error)} $line]} {
    fail "message of the UPF read or write: $line"
  }
}

# Record only the commands that are checked below. Any other command fails
# the run, because its names would go unchecked.
set upf_commands {
  upf_version create_power_domain create_supply_port create_supply_net connect_supply_net
  set_domain_supply_net set_isolation add_port_state create_pst add_pst_state
}
set flag_options {-include_scope -reuse -update}

# Leave out the options that the reader takes with no effect and does not
# write back
set ignored_options {
  create_supply_net {-domain -reuse -resolve}
  create_supply_port {-domain}
}

# Run a UPF file in a safe interpreter that records each command as an
# object name and its options
proc record {command args} {
  set name {}
  set options [dict create]
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {[string index $word 0] ne "-"} {
      lappend name $word
    } elseif {$word in $::flag_options} {
      dict set options $word 1
    } else {
      incr i
      dict lappend options $word [lrange [lindex $args $i] 0 end]
    }
  }
  if {[dict exists $::ignored_options $command]} {
    set options [dict remove $options {*}[dict get $::ignored_options $command]]
  }
  set options [dict remove $options -update]
  if {[dict exists $options -include_scope]} {
    dict lappend options -elements .
    set options [dict remove $options -include_scope]
  }
  lappend ::recorded [list $command [join $name] $options]
}

proc read_objects {file} {
  set ::recorded {}
  set handle [open $file]
  set text [read $handle]
  close $handle
  set interpreter [interp create -safe]
  foreach command $::upf_commands {
    interp alias $interpreter $command {} record $command
  }
  if {[catch {$interpreter eval $text} error]} {
    fail "$file: $error"
  }
  interp delete $interpreter
  return $::recorded
}

# Give an option's words as one flat list, or joined. Joining the recorded
# lists alone would keep the braces around a name such as clamp_enable[0].
proc option_list {options option} {
  if {[dict exists $options $option]} {
    return [concat {*}[dict get $options $option]]
  }
  return {}
}

proc option_value {options option} {
  return [join [option_list $options $option]]
}

# Collect one object per name. Repeated commands add to its lists and
# replace its other settings.
proc object_table {recorded} {
  set table [dict create]
  foreach entry $recorded {
    lassign $entry command name options
    if {$command eq "upf_version"} {
      continue
    }
    set key "$command $name"
    if {![dict exists $table $key]} {
      dict set table $key [dict create]
    }
    dict for {option value} $options {
      if {$option in {-elements -exclude_elements -ports -state}} {
        set value [concat [dict get [dict merge [list $option {}] [dict get $table $key]] $option] $value]
      }
      dict set table $key $option $value
    }
  }
  return $table
}

set source_objects [object_table [read_objects $upf_file]]
puts "[dict size $source_objects] objects in $upf_file"

# Gather the declared names
set domains {}
set supply_ports {}
set supply_nets {}
set port_states [dict create]
set tables [dict create]
dict for {key options} $source_objects {
  lassign $key command name
  switch $command {
    create_power_domain { lappend domains $name }
    create_supply_port { lappend supply_ports $name }
    create_supply_net { lappend supply_nets $name }
    add_port_state {
      foreach state [dict get $options -state] {
        dict lappend port_states $name [lindex $state 0]
      }
    }
    create_pst { dict set tables $name [join [dict get $options -supplies]] }
  }
}

# Check every name of the source against the routed top
set checked 0
dict for {key options} $source_objects {
  lassign $key command name
  incr checked
  switch $command {
    create_power_domain {
      foreach element [concat [option_list $options -elements] [option_list $options -exclude_elements]] {
        if {$element ne "." && [$block findInst $element] eq "NULL"} {
          fail "power domain $name: no instance $element in [$block getName]"
        }
      }
    }
    create_supply_port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getSigType] ni {POWER GROUND}} {
        fail "supply port $name: no supply port of that name in [$block getName]"
      }
    }
    create_supply_net {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        fail "supply net $name: no supply net of that name in [$block getName]"
      }
    }
    connect_supply_net {
      foreach port [option_list $options -ports] {
        set bterm [$block findBTerm $port]
        if {[regexp {^(.+)/([^/]+)$} $port -> inst_name pin_name]} {
          set inst [$block findInst $inst_name]
          set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
          if {$iterm eq "NULL"} {
            fail "connect_supply_net $name: no pin $port in [$block getName]"
          } elseif {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $name} {
            fail "connect_supply_net $name: pin $port is not on net $name in [$block getName]"
          }
        } elseif {$port ni $supply_ports} {
          fail "connect_supply_net $name: $port is no supply port of the UPF"
        } elseif {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [[$bterm getNet] getName] ne $name} {
          fail "connect_supply_net $name: port $port is on net [[$bterm getNet] getName] in [$block getName]"
        }
      }
    }
    set_domain_supply_net {
      if {$name ni $domains} {
        fail "set_domain_supply_net: no power domain $name"
      }
      foreach option {-primary_power_net -primary_ground_net} {
        if {[option_value $options $option] ni $supply_nets} {
          fail "set_domain_supply_net $name: $option [option_value $options $option] is no supply net of the UPF"
        }
      }
    }
    set_isolation {
      set domain [option_value $options -domain]
      if {$domain ni $domains} {
        fail "isolation $name: no power domain $domain"
      }
      set signal [option_value $options -isolation_signal]
      if {[$block findNet $signal] eq "NULL" && [$block findBTerm $signal] eq "NULL"} {
        fail "isolation $name: signal $signal is no net or port of [$block getName]"
      }
      foreach option {-isolation_power_net -isolation_ground_net} {
        set net [option_value $options $option]
        if {$net ne "" && $net ni $supply_nets} {
          fail "isolation $name: $option $net is no supply net of the UPF"
        }
      }
      foreach element [concat [option_list $options -elements] [option_list $options -exclude_elements]] {
        if {[$block findInst $element] eq "NULL" && [$block findNet $element] eq "NULL"} {
          fail "isolation $name: no instance or net $element in [$block getName]"
        }
      }
    }
    add_port_state {
      if {$name ni $supply_ports} {
        fail "add_port_state: $name is no supply port of the UPF"
      }
    }
    create_pst {
      foreach supply [option_list $options -supplies] {
        if {$supply ni $supply_ports && $supply ni $supply_nets} {
          fail "power state table $name: $supply is no supply port or net of the UPF"
        }
      }
    }
    add_pst_state {
      set table [option_value $options -pst]
      if {![dict exists $tables $table]} {
        fail "power state $name: no power state table $table"
        continue
      }
      set supplies [dict get $tables $table]
      set states [option_value $options -state]
      if {[llength $states] != [llength $supplies]} {
        fail "power state $name: [llength $states] states for [llength $supplies] supplies"
        continue
      }
      foreach supply $supplies state $states {
        if {![dict exists $port_states $supply] || $state ni [dict get $port_states $supply]} {
          fail "power state $name: $supply has no state $state"
        }
      }
    }
  }
}
puts "checked the names of $checked objects against [$block getName]"

# Check that each domain's cells sit on its primary supplies. Cells outside
# every listed element belong to the domain that includes the scope.
set element_domain [dict create]
set scope_domain {}
dict for {key options} $source_objects {
  lassign $key command name
  if {$command ne "create_power_domain"} {
    continue
  }
  foreach element [option_list $options -elements] {
    if {$element eq "."} {
      set scope_domain $name
    } else {
      dict set element_domain $element $name
    }
  }
}
set domain_nets [dict create]
dict for {key options} $source_objects {
  lassign $key command name
  if {$command eq "set_domain_supply_net"} {
    dict set domain_nets $name [list POWER [option_value $options -primary_power_net] \
                                     GROUND [option_value $options -primary_ground_net]]
  }
}
set supply_pins 0
set wrong_pins 0
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  set domain $scope_domain
  if {[dict exists $element_domain $inst_name]} {
    set domain [dict get $element_domain $inst_name]
  }
  if {![dict exists $domain_nets $domain]} {
    fail "instance $inst_name: its domain ($domain) has no primary supplies"
    break
  }
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    set expected [dict get $domain_nets $domain $type]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr wrong_pins
      if {$wrong_pins <= 10} {
        set actual [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        fail "instance $inst_name of $domain: pin [[$iterm getMTerm] getName] on $actual, not $expected"
      }
    }
  }
}
if {$wrong_pins > 10} {
  fail "[expr {$wrong_pins - 10}] more supply pins off their domain's supplies"
}
puts "$supply_pins supply pins checked against their domains, $wrong_pins wrong"

# Check that each isolation strategy holds the outputs of its own elements.
# Every element of an isolated domain must be named by one strategy, or fall to
# one that names none, and every load of each of its outputs must be a cell
# that the strategy's signal reaches, through buffers and inverters, on another
# of its pins. A signal of another slice thus fails, although its name is found.
proc signal_cells {net} {
  set cells [dict create]
  set seen [dict create]
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
      if {$cell ne "" && $cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        }
      } else {
        dict lappend cells [$inst getName] [[$iterm getMTerm] getName]
      }
    }
  }
  return $cells
}

# Trace each strategy's signal to the loads of its elements' outputs
set domain_elements [dict create]
dict for {element domain} $element_domain {
  dict lappend domain_elements $domain $element
}
set isolated_domains {}
set named_by [dict create]
set domain_wide {}
set outputs_checked 0
set outputs_wrong 0
dict for {key options} $source_objects {
  lassign $key command name
  if {$command ne "set_isolation"} {
    continue
  }
  set domain [option_value $options -domain]
  lappend isolated_domains $domain
  set elements [option_list $options -elements]
  if {![llength $elements]} {
    lappend domain_wide $domain
    if {![dict exists $domain_elements $domain]} {
      fail "isolation $name: $domain has no instances whose outputs could be checked"
      continue
    }
    set elements [dict get $domain_elements $domain]
  } else {
    foreach element $elements {
      dict lappend named_by $element $name
      if {![dict exists $element_domain $element] || [dict get $element_domain $element] ne $domain} {
        fail "isolation $name: $element is no element of $domain"
      }
    }
  }
  set applies_to [option_value $options -applies_to]
  if {$applies_to ne "outputs"} {
    fail "isolation $name: only -applies_to outputs is checked"
    continue
  }

  # A signal that the top lacks has failed above
  set signal [option_value $options -isolation_signal]
  set net [$block findNet $signal]
  if {$net eq "NULL" && [$block findBTerm $signal] ne "NULL"} {
    set net [[$block findBTerm $signal] getNet]
  }
  if {$net eq "NULL"} {
    continue
  }
  set cells [signal_cells $net]

  # Compare every load of each output with the cells that the signal reaches
  set wrong 0
  foreach element $elements {
    set inst [$block findInst $element]
    if {$inst eq "NULL"} {
      fail "isolation $name: $element is no instance, so its outputs go unchecked"
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      incr outputs_checked
      set output_net [$iterm getNet]
      set loose {}
      foreach load [$output_net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} {
          continue
        }
        set load_name [[$load getInst] getName]
        set load_pin [[$load getMTerm] getName]
        set reached [expr {[dict exists $cells $load_name] ? [dict get $cells $load_name] : {}}]
        if {![llength [lsearch -all -inline -not -exact $reached $load_pin]]} {
          lappend loose "$load_name/$load_pin"
        }
      }
      foreach bterm [$output_net getBTerms] {
        lappend loose "port [$bterm getName]"
      }
      if {[llength $loose]} {
        incr outputs_wrong
        if {[incr wrong] <= 10} {
          fail "isolation $name: $element/[[$iterm getMTerm] getName] drives [join $loose {, }], which $signal does not reach"
        }
      }
    }
  }
  if {$wrong > 10} {
    fail "isolation $name: [expr {$wrong - 10}] more outputs that $signal does not reach"
  }
}
# Find elements that no strategy or two strategies cover
foreach domain [lsort -unique $isolated_domains] {
  if {![dict exists $domain_elements $domain]} {
    continue
  }
  foreach element [dict get $domain_elements $domain] {
    set strategies [expr {[dict exists $named_by $element] ? [dict get $named_by $element] : {}}]
    if {[llength $strategies] > 1} {
      fail "isolation of $domain: $element is named by [llength $strategies] strategies ([join $strategies {, }])"
    } elseif {![llength $strategies] && $domain ni $domain_wide} {
      fail "isolation of $domain: no strategy covers $element"
    }
  }
}
puts "$outputs_checked outputs of isolated elements checked against their signals, $outputs_wrong wrong"

# Compare the written copy with the source, object by object
if {[file exists $out_upf] && !$read_status && !$write_status} {
  set written_objects [object_table [read_objects $out_upf]]
  puts "[dict size $written_objects] objects in $out_upf"
  dict for {key options} $source_objects {
    if {![dict exists $written_objects $key]} {
      fail "the written UPF lacks $key"
      continue
    }
    dict for {option value} $options {
      set written [dict get [dict merge [list $option {}] [dict get $written_objects $key]] $option]
      if {$option eq "-elements" || $option eq "-ports"} {
        set value [lsort [join $value]]
        set written [lsort [join $written]]
      }
      if {$written ne $value} {
        fail "the written UPF gives $key $option as {$written}, the source {$value}"
      }
    }
  }
  dict for {key options} $written_objects {
    if {![dict exists $source_objects $key]} {
      fail "the written UPF adds $key"
    }
  }
} else {
  fail "no written UPF to compare"
}

if {$failures} {
  puts "FAIL [$block getName]: $failures [expr {$failures == 1 ? "problem" : "problems"}] in the power intent"
  exit 1
}
puts "PASS power intent read and written back, every name found in [$block getName]"
