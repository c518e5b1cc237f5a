# Synthesis of one level

set level [lindex $argv 0]
if {$level ni {xsp_slice xsp_top}} {
  error "usage: synth.tcl xsp_slice|xsp_top"
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

set top [setting SYNTH_TOP $level]
set netlist [setting SYNTH_OUT]
set reports [setting SYNTH_REPORTS [file dirname $netlist]]
file mkdir $reports [file dirname $netlist]
set_thread_count [setting SYNTH_THREADS 1]
puts "Synthesizing $top"

# Collect the slow corner's libraries
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set libs {}
foreach vt [setting SYNTH_VT {RVT LVT}] {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt [setting SYNTH_VT {RVT LVT}] {
  lappend lefs $platform/lef/asap7sc7p5t_28_[string index $vt 0]_1x_220121a.lef
}

# Add the level's macros last, since the first library sets the units
set macros [dict get {
  xsp_slice {fakeram7_256x32 fakeram_256x64}
  xsp_top {fakeram7_256x32 fakeram_256x128}
} $level]
foreach macro $macros {
  lappend libs $platform/lib/NLDM/$macro.lib
  lappend lefs $platform/lef/$macro.lef
}
foreach view [setting SYNTH_LIBS] {
  if {[file exists $view]} {
    lappend libs $view
  } else {
    puts "No view $view yet"
  }
}

# Bar cells
# Every flop must be DFFHQNx1, whose scan twin SDFHx1 replaces it after the
# floorplan. Scan flops and the reset synchronizer's flop are placed by hand or
# by the scan step only. Clock gates stay free, since the instantiated ones
# would else be reported as barred and no gating is inferred.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF*
  DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFL* DHL* DLL* DFFASRHQN*
}
lappend dont_use {*}[setting SYNTH_DONT_USE]

# Read the libraries and the wires
read_liberty -dont_use $dont_use {*}$libs
read_lef {*}$lefs
flow_source $platform/setRC.tcl

# Name tie cells and the buffer between ports
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer BUFx2_ASAP7_75t_R

# Read the design
set options {}
foreach module [setting SYNTH_BLACKBOX] {
  lappend options -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}$options {*}[setting SYNTH_SOURCES]

# Keep every register of the source, under its own name and polarity, so that
# the sign-off RTL check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design

# Keep the hand-placed cells
# An always-enabled clock gate would otherwise be removed, and the clamps are
# ordinary AND gates that isolation depends on. The reset synchronizers'
# test bypass stays apart from the logic behind it. The isolation copies keep
# their enable as written, the old enable gated by pwr_ack or not test_mode,
# so that case analysis on test_mode cuts pwr_ack off the clamps in
# functional mode.
set kept [get_cells -hierarchical -quiet *u_icg]
if {$level eq "xsp_top"} {
  lappend kept {*}[get_cells -hierarchical -quiet *u_clamp*]
  lappend kept {*}[get_cells -hierarchical -quiet *u_bypass_*]
  lappend kept {*}[get_cells -quiet {u_iso0 u_iso1 u_iso2 u_iso3}]
}
if {[llength $kept]} {
  set_dont_touch $kept
}
puts "Kept cells: [llength $kept]"

# Read the constraints
read_sdc -read_dir [setting SDC_READ_DIR /opt/signoff] [setting SYNTH_SDC]

# Build
set stages [setting SYNTH_STAGES]
if {$stages ne ""} {
  synthesize -stages $stages
} else {
  synthesize
}

# Report
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 20 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_checks.txt
report_memories > $reports/synth_memories.txt
report_results

# Write the netlist
write_netlist $netlist
