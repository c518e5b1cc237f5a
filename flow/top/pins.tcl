# Pins from the committed pin order

source [file join [file dirname [info script]] strip.tcl]

# Place every pin where the pin order page puts it, so that the neighbors' order
# holds from release to release. The clocks keep their longer shapes.
set page [open $::env(TOP_PIN_ORDER)]
set placed 0
foreach line [split [read $page] "\n"] {
  if {![regexp {^\s+(north|south)\s+\d+\s+``([^`]+)``\s+(input|output)\s+(M\d+)\s+([0-9.]+)\s*$} $line \
          -> edge pin direction layer x]} {
    continue
  }
  if {[get_ports $pin] eq ""} {
    error "pin order: the top has no port $pin"
  }
  set y [expr {$edge eq "north" ? $strip::die_height : 0}]
  set size [expr {$pin in {clk_core clk_reg} ? {0.024 0.2} : {0.024 0.084}}]
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
  incr placed
}
close $page

# Every port must have its place on the page
set ports [llength [get_ports *]]
puts "Pins placed from the pin order: $placed of $ports"
if {$placed != $ports} {
  error "the pin order places $placed of $ports ports"
}
