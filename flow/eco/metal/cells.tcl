# Cell snapshots of the metal ECO

# Write every instance's master, place and orientation, a line each
proc write_cells {path} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    lappend lines [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  set file [open $path w]
  puts $file [join [lsort $lines] "\n"]
  close $file
  puts "ECO: [llength $lines] cells written to [file tail $path]"
}

# Compare every instance with a snapshot, and fail on any cell added,
# removed, resized, moved or turned
proc check_cells {path} {
  set start [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[llength $line] > 0} {
      dict set start [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $file

  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    if {![dict exists $start $name]} {
      lappend faults "added $name $now"
    } elseif {[dict get $start $name] ne $now} {
      lappend faults "changed $name from [dict get $start $name] to $now"
    }
    dict unset start $name
  }
  foreach name [dict keys $start] {
    lappend faults "removed $name [dict get $start $name]"
  }

  if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
      puts "ECO: $fault"
    }
    error "ECO: [llength $faults] cells differ from [file tail $path]"
  }
  puts "ECO: every cell keeps its master, place and orientation ([file tail $path])"
}
