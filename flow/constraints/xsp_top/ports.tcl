# Top port budgets

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock [at_mean_arrival clk_reg]

# Time the sample input
set_input_delay {*}$core_clock -max 400 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {smp_valid smp_data[*]}]

# Time the register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_clock -max 2000 $register_inputs
set_input_delay {*}$reg_clock -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_clock -max 2000 $register_outputs
set_output_delay {*}$reg_clock -min 0 $register_outputs

# Time the power handshake
set_input_delay {*}$reg_clock -max 2000 [get_ports pwr_ack]
set_input_delay {*}$reg_clock -min 0 [get_ports pwr_ack]
set_output_delay {*}$reg_clock -max 2000 [get_ports pwr_req]
set_output_delay {*}$reg_clock -min 0 [get_ports pwr_req]

# Time the scan chains
# The last bit is the chain of the clk_reg flops (19 in the full size), so it
# is timed on that clock.
set reg_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_chains {}
for {set chain 0} {$chain < $reg_chain} {incr chain} {
  lappend core_chains $chain
}
set core_scan_inputs [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$reg_clock -max $scan_budget [get_ports "scan_in\[$reg_chain\]"]
set_input_delay {*}$reg_clock -min 0 [get_ports "scan_in\[$reg_chain\]"]
set_output_delay {*}$reg_clock -max $scan_budget [get_ports "scan_out\[$reg_chain\]"]
set_output_delay {*}$reg_clock -min 0 [get_ports "scan_out\[$reg_chain\]"]

# Bound the resets
# Both resets are asserted at any time and released through synchronizers, so they take
# no input delay. Their paths to the synchronizer flops are held to one clk_core period
# and have no hold check, since the resets are asynchronous to every clock.
set reset_ports [get_ports {rst_core_n rst_reg_n}]
set reset_flops [get_pins {u_rst_*_sync.u_stage*/RESETN}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports -to $reset_flops
set_false_path -hold -from $reset_ports -to $reset_flops

# Bound the test bypass
# In test mode the resets pass the synchronizers and reach the flops directly. The same
# bound holds there, again without a hold check, because the pins stay inactive through shift.
set reset_bypass [get_pins {u_rst_*_sync.u_bypass_select/A2}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports -through $reset_bypass
set_false_path -hold -from $reset_ports -through $reset_bypass
