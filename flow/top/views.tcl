# Top views for chip integration

# Read one corner's libraries, the routed top and its parasitics
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# Read the functional constraints with the tree built, without the drivers
# at the pins, whose delay would otherwise be counted into every arc
set ::clock_tree_built 1
set ::skip_port_drivers 1
source flow/constraints/xsp_top/func.sdc

# Stop if a driver is still set at any pin
set view_corner $::env(VIEW_CORNER)
file mkdir $::env(VIEWS)/logs
set session_sdc $::env(VIEWS)/logs/views_$view_corner.sdc
write_sdc $session_sdc
set handle [open $session_sdc]
set drivers [regexp -all -line {^set_driving_cell} [read $handle]]
close $handle
if {$drivers} {
  error "the constraints of the view set $drivers driving cells, see $session_sdc"
}
puts "no driving cell in the constraints of the $view_corner view"

# Write this corner's timing view, each corner in a session of its own
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$view_corner $::env(VIEWS)/${design}_$view_corner.lib

# Write the abstract once, with the slow view
if {$view_corner ne "ss"} {
  exit
}

# Make the M9 straps supply pins, since the chip's bumps land on them. The
# database's own supply pins are only stubs at the strip's ends.
set block [ord::get_db_block]
set top_layer [[ord::get_db_tech] findLayer M9]
foreach supply {VDD VDD_SW VSS} {
  set bterm [$block findBTerm $supply]
  set straps 0
  foreach swire [[$block findNet $supply] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $top_layer} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      $pin setPlacementStatus FIRM
      incr straps
    }
  }
  if {$straps == 0} {
    error "no M9 strap of $supply"
  }
  puts "$supply: $straps M9 straps as pins"
}
set lef_file $::env(VIEWS)/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# Drop the blockage over M9, which holds nothing but those pins
set handle [open $lef_file]
set text [read $handle]
close $handle
if {![regsub {\n    LAYER M9 ;\n     RECT [^\n]*;} $text {} text]} {
  error "no M9 blockage found in $lef_file"
}
set handle [open $lef_file w]
puts -nonewline $handle $text
close $handle
