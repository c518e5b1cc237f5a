# Power grid

source [file join [file dirname [info script]] strip.tcl]

# Connect the slices to VDD_SW and everything else to the always-on VDD
add_global_connection -net VDD_SW -inst_pattern [format {^u_slice[0-%d]$} [lindex $strip::slices end]] \
  -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# Build rails and straps in the top region and the channels
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.50 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504 -nets {VDD VSS}

# Keep M7 straps to the gaps and the top region, since M7 is the top's signal layer over a slice
set slice_x $strip::slice_x
set gaps {}
foreach slice $strip::slices {
  set slice_x0 [lindex $slice_x $slice]
  set slice_x1 [expr {$slice_x0 + $strip::slice_width}]
  if {$slice in $strip::west_slices} {
    set next [expr {$slice == [lindex $strip::west_slices end] ? $strip::region_x0 : [lindex $slice_x $slice+1]}]
    lappend gaps $slice_x1 $next
  } else {
    set previous [expr {$slice == [lindex $strip::east_slices 0] ? $strip::region_x1 : [lindex $slice_x $slice-1] + $strip::slice_width}]
    lappend gaps $previous $slice_x0
  }
}
foreach {gap_start gap_end} $gaps {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 4.32 \
    -offset [strip::snap [expr {($gap_start + $gap_end) / 2 - 0.672}]] -number_of_straps 1 -nets {VDD VSS}
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 8.64 \
  -offset [strip::snap [expr {$strip::region_x0 + 2.16}]] \
  -number_of_straps [expr {int(($strip::region_width - 4.32) / 8.64)}] -nets {VDD VSS}

# Take the channels' M8 straps down to their rows with a pair centred on each slice
# The slices' grid cuts the pair back to the two channels, so it takes no M7
# track over a slice. Without it the rows over an outer slice hang on the M7
# strap of the one gap beside them, up to 155 um away.
foreach x $slice_x {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 4.32 \
    -offset [strip::snap [expr {$x + $strip::slice_width / 2 - 0.672}]] -number_of_straps 1 -nets {VDD VSS}
}

# Lay the M8 and M9 mesh over the whole strip
# Over a slice half of M9 goes to VDD_SW, a third to VSS and one strap in six
# to VDD for the bumps of that supply. VSS has about twice as many bumps as
# VDD_SW there, so it needs less metal for the same drop. Over the top region
# M9 is VDD and VSS.
# M9 wider than 1 um needs 1.0 um of space along a long run, so the straps of a group
# are 1.5 um wide on a 2.5 um step. A group of six then spans 14.0 um and needs a
# pitch of at least 15.0. The groups are spread to cover the whole slice, so that
# every bump over it has a strap of its supply under its pad.
set group_count [expr {int(ceil(($strip::slice_width - 1.5 - 14.0) / 15.6)) + 1}]
set group_pitch [strip::snap [expr {floor(($strip::slice_width - 1.5 - 14.0) / ($group_count - 1) * 250) / 250.0}]]
foreach slice $strip::slices {
  set x [lindex $strip::slice_x $slice]
  add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch $group_pitch -offset [strip::snap [expr {$x + 0.8}]] \
    -number_of_straps $group_count -nets {VDD_SW VSS VDD_SW VSS VDD_SW VDD}
}
# Over the middle, from the inner west slice to the inner east slice with both
# gaps, every bump site is VSS or VDD.
set middle_x0 [strip::snap [expr {[lindex $strip::slice_x [lindex $strip::west_slices end]] + $strip::slice_width}]]
set middle_width [expr {[lindex $strip::slice_x [lindex $strip::east_slices 0]] - $middle_x0}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 6.4 -offset [strip::snap [expr {$middle_x0 + 0.8}]] \
  -number_of_straps [expr {int(($middle_width - 1.6) / 6.4)}] -nets {VSS VDD}

# M8 gives VDD_SW three straps in six, VSS two and VDD one. The
# offset puts a VDD strap in the channel rows at the north and south edges.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 15.6 -offset 4.0 \
  -nets {VDD VDD_SW VSS VDD_SW VSS VDD_SW}

# Join the layers
# The cut pitches keep the V6 and V8 arrays within the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M6 pins to the mesh with M7 straps
# Sign-off draws a block's whole current from the middle of each of its supply
# pins, so one pair of straps is centred on each slice. The top routes almost
# nothing over the slices, which leaves M7 there free for a strap pair every 4.32 um.
set pair_pitch 4.32
set pair_offset [strip::snap [expr {fmod($strip::slice_width / 2 - 0.672, $pair_pitch)}]]
define_pdn_grid -name slices -macro -instances [lmap slice $strip::slices { format u_slice%d $slice }] -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.256 -pitch $pair_pitch -offset $pair_offset -nets {VDD_SW VSS}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# Join the RAMs' M4 pins to the M5 straps
define_pdn_grid -name rams -macro -cells {fakeram7_256x32 fakeram_256x128} -voltage_domains CORE \
  -halo {2.16 0.54 2.16 0.54}
add_pdn_connect -grid rams -layers {M4 M5}
