# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift: every scan flop takes SI, and every clock gate is open through SE.
set_case_analysis 1 [get_ports scan_enable]
# Test mode bypasses the reset synchronizers, so the resets come from their pins.
set_case_analysis 1 [get_ports test_mode]

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source [file join [file dirname [info script]] longlife.tcl]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# CORE PORTS
set core_inputs [get_ports {rst_n desc_valid desc_data[*] queue_depth[*] grant_ready
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {desc_ready grant_valid grant_data[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB PORTS
set apb_inputs [get_ports {apb_rst_n apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr scan_out[7]}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# CLOCK CROSSING
# No chain mixes clocks, so the only crossings left are the APB handshake
# and its held data behind two-flop synchronizers. They keep the bound of
# the function mode and need no hold check between asynchronous clocks.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
# The acknowledge path back to apb_clk, bounded and freed of hold alike.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
