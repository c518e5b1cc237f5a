# Pictures of the metal ECO

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Stop on a failure, which the log tells
# The GUI stays open after an error, even offscreen, and its exit status is
# always 0.
proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Save a picture, and fail where none was written
# save_image only warns (GUI-0078) when it can't write the file.
proc save_picture {path args} {
  save_image {*}$args $path
  if {![file exists $path] || [file size $path] == 0} {
    fail "no picture $path"
  }
  puts "Picture [file tail $path]"
}

# Mark the new nets, the rewired nets and the tie nets in colours of their own
# Highlights are drawn only with the GUI, which runs offscreen here.
set groups {new 0 rewired 1 tie 4}
set file [open $::env(NETS)]
while {[gets $file line] >= 0} {
  lassign $line name kind db_name
  if {[$block findNet $db_name] eq "NULL"} {
    fail "no net $name in the final top"
  }
  gui::highlight_net $db_name [dict get $groups $kind]
}
close $file

# Mark the spares used, and frame each cluster's with a margin
set areas [dict create]
set file [open $::env(SPARES)]
while {[gets $file line] >= 0} {
  lassign $line name master cluster
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "no spare $name in the final top"
  }
  gui::highlight_inst $name 2
  set box [$inst getBBox]
  set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $areas $cluster]} {
    lassign [dict get $areas $cluster] x0 y0 x1 y1
    set area [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set areas $cluster $area
}
close $file

# Label each cluster's spares on the whole top, where they are a few pixels wide
dict for {cluster area} $areas {
  lassign $area x0 y0 x1 y1
  add_label -position [list [expr {$x0 / $dbu}] [expr {$y1 / $dbu + 2}]] -anchor "bottom left" -color yellow \
    -size 20 -name $cluster "spares of $cluster"
}

# Draw the whole top, with the signal wires left out so that the marks show
set die [$block getDieArea]
save_picture $::env(PICTURE) -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -resolution 0.3 \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false}

# Draw each cluster's changed area, 8 um round its spares, with the signal wires left out too
gui::clear_labels
dict for {cluster area} $areas {
  lassign $area x0 y0 x1 y1
  save_picture [file rootname $::env(PICTURE)]_$cluster.png \
    -area [list [expr {$x0 / $dbu - 8}] [expr {$y0 / $dbu - 8}] [expr {$x1 / $dbu + 8}] [expr {$y1 / $dbu + 8}]] \
    -resolution 0.01 -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false}
}
exit
