# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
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
# Shift mode: the reset pins drive the domains' resets past their synchronizers
set_case_analysis 1 [get_ports scan_mode]
# scan_en is not held. At 1 the timer would take the clock gates' conditional arc, which
# passes only the falling edge, and no register behind a gate would be timed. Left free,
# every gated register has its rising clock, and both its SI and D pins are timed.

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# CROSSINGS
# No chain changes clock, so only the functional crossings join the two clocks. The
# tester's clocks are not aligned, so they keep the functional bound of one period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The same bound in the other direction
set_max_delay -ignore_clock_latency 10000 -from [get_clocks reg_clk] -to [get_clocks core_clk]
# No hold check between unrelated clocks: the synchronizers take any arrival
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
# No hold check between unrelated clocks: the synchronizers take any arrival
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# CORE_CLK PORTS
# The tester drives every port 4000 ps after its clock edge and samples it 4000 ps
# before the next one. The resets are tester-timed like any other input here.
set core_inputs [get_ports {core_rst_n in_valid in_data[*] out_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {in_ready out_valid out_data[*] out_endpoint[*] out_keep[*] out_last out_aged scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# REG_CLK PORTS
set reg_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[15]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
set_input_delay {*}$reg_outside -max 4000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# SCAN ENABLE
# scan_en feeds the scan flops and clock gates of both clocks, so it has the tester's
# budget against each
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$reg_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports scan_en]
