# CLOCKS
# The clocks stay ideal. OpenSTA then takes each copy's registers as clocked
# at the ideal edge and backs the model's insertion out of its arcs (the
# "macro clock tree delay" line), so the port budgets below hold against the
# same reference as in the block's own constraints.
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_groups -asynchronous -group clk -group apb_clk
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
set_case_analysis 0 [get_ports {a_scan_enable b_scan_enable a_test_mode b_test_mode}]

# BOUNDARY
set_load 5 [all_outputs]

foreach copy {a b} {
    set core_inputs [get_ports "${copy}_desc_valid ${copy}_desc_data[*] ${copy}_grant_ready"]
    set_input_delay -clock clk -max 500 $core_inputs
    set_input_delay -clock clk -min 0 $core_inputs
    set_input_delay -clock clk -max 555 [get_ports "${copy}_queue_depth[*]"]
    set_input_delay -clock clk -min 0 [get_ports "${copy}_queue_depth[*]"]
    set core_outputs [get_ports "${copy}_desc_ready ${copy}_grant_valid ${copy}_grant_data[*]"]
    set_output_delay -clock clk -max 445 $core_outputs
    set_output_delay -clock clk -min 0 $core_outputs

    set apb_inputs [get_ports "${copy}_apb_sel ${copy}_apb_enable ${copy}_apb_write ${copy}_apb_addr[*] ${copy}_apb_wdata[*]"]
    set apb_outputs [get_ports "${copy}_apb_rdata[*] ${copy}_apb_ready ${copy}_apb_slverr"]
    set_input_delay -clock apb_clk -max 4000 $apb_inputs
    set_input_delay -clock apb_clk -min 0 $apb_inputs
    set_output_delay -clock apb_clk -max 4000 $apb_outputs
    set_output_delay -clock apb_clk -min 0 $apb_outputs
}
