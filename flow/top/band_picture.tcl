# Picture of one slice's south band

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice $::env(BAND_SLICE)

# Mark the slice's clamps in one colour and its isolation copy in another
# Highlights are drawn only with the GUI, which runs offscreen here.
set clamps 0
set copies 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "u_clamp$slice.*" $name]} {
    gui::highlight_inst $name 0
    incr clamps
  } elseif {[string match "u_iso$slice.*" $name]} {
    gui::highlight_inst $name 2
    incr copies
  }
}
puts "Marked $clamps clamps and $copies cells of the copy of slice $slice"

# Frame the band under the slice around the copy, with the slice's edge at the top
set copy_x 0
foreach inst [$block getInsts] {
  if {[string match "u_iso$slice.*" [$inst getName]] && [$inst isPlaced]} {
    set copy_x [expr {[[$inst getBBox] xMin] / double($dbu)}]
  }
}
set slice_box [[$block findInst u_slice$slice] getBBox]
set width $::env(BAND_WIDTH)
set x0 [expr {max([$slice_box xMin] / double($dbu), $copy_x - $width / 2.0)}]
set x0 [expr {min($x0, [$slice_box xMax] / double($dbu) - $width)}]
set y1 [expr {[$slice_box yMin] / double($dbu) + 3.0}]
set y0 [expr {$y1 - 13.0}]
save_image -area [list $x0 $y0 [expr {$x0 + $width}] $y1] -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Misc/Instances/Pins false} \
  $::env(PICTURE)
exit
