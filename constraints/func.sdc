# CLOCKS
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so their own delays get twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# TEST CONTROLS
# Functional mode: the reset synchronizers are not bypassed
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: flops load D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# CROSSINGS
# Register-port handshake into the reg_clk synchronizers, and the held read data that
# they qualify: one reg_clk period bounds the skew between data and flag
set_max_delay -ignore_clock_latency 4000 -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Handshake flags and CONTROL into the core_clk synchronizers, and the held address,
# write data and shadow values: one core_clk period bounds the skew between data and flag
set_max_delay -ignore_clock_latency 943 -from [get_clocks reg_clk] -to [get_clocks core_clk]
# No hold check between unrelated clocks: the synchronizers take any arrival
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
# No hold check between unrelated clocks: the synchronizers take any arrival
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# RESETS
# The input delay only gives the timer a start point: the maximum delay below is the bound
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]

# Asserted asynchronously and released through the two-flop synchronizer: bound the
# path to its flops and the ports it closes to one core_clk period
set_max_delay -ignore_clock_latency 943 -from [get_ports core_rst_n]
# No removal check: release is synchronized, so any arrival is taken
set_false_path -hold -from [get_ports core_rst_n]
# Asserted asynchronously and released through the two-flop synchronizer: bound the
# path to its flops and the port it closes to one reg_clk period
set_max_delay -ignore_clock_latency 4000 -from [get_ports reg_rst_n]
# No removal check: release is synchronized, so any arrival is taken
set_false_path -hold -from [get_ports reg_rst_n]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# INGRESS
set ingress_inputs [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_outside -max 420 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 470 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# EGRESS
set egress_outputs [get_ports {out_valid out_data[*] out_endpoint[*] out_keep[*] out_last out_aged}]
set_output_delay {*}$core_outside -max 380 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs
set_input_delay {*}$core_outside -max 430 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 1800 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 1800 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# SCAN PORTS
# Chains 0 to 14 shift on core_clk and chain 15 on reg_clk. The specification gives
# them no functional budget, so they take those of the data ports of their clock.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 420 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 380 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$reg_outside -max 1800 [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max 1800 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]
