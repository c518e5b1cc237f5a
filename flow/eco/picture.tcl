# Picture of the ECO's area

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Mark the added gates and the nets that were routed again
# Highlights are drawn only with the GUI, which runs offscreen here.
set changes [open $::env(CHANGES)]
while {[gets $changes line] >= 0} {
  lassign $line kind name
  if {$kind eq "added"} {
    gui::highlight_inst $name 0
  } elseif {$kind eq "net" && [[ord::get_db_block] findNet $name] ne "NULL"} {
    gui::highlight_net $name 1
  }
}
close $changes

save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false} -display_option {Misc/Instances/Pins false} $::env(PICTURE)
exit
