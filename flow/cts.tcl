source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] repair.tcl]
set reports $::env(FLOW_DIR)/reports
set block [ord::get_db_block]
set clock_roots {clk apb_clk}

# Worst slew at SS on any pin of the trees
proc clock_slew_report {roots} {
    set worst 0
    set where ""
    set over 0
    foreach name [concat [clock_nets $roots trunk] [clock_nets $roots leaf]] {
        foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
            set slew [get_property $pin slew_max]
            if {$slew > 45} {
                incr over
            }
            if {$slew > $worst} {
                set worst $slew
                set where [get_full_name $pin]
            }
        }
    }
    puts [format "worst clock slew %.1f ps at %s, %d pins over 45 ps" $worst $where $over]
}

# LEGALIZATION
# The tree script puts its buffers at the branch points. Their wires are
# estimated on M6 and M7, where the trunks will be routed.
set_wire_rc -clock -layers {M6 M7}
detailed_placement
check_placement -verbose

# TIMING WITH THE TREE
# The port budgets take their reference pins from the built tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -setup -corner SS
report_clock_skew -hold -corner FF
report_clock_min_period
clock_slew_report $clock_roots

unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 10
repair_hold $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# SUPPLIES
# The tree script's buffers and gate clones, and the repair buffers, are
# made with open supply pins.
global_connect

# REPORTS
estimate_parasitics -placement
clock_slew_report $clock_roots
report_clock_skew -setup -corner SS
report_clock_skew -hold -corner FF
report_checks -path_delay max -corner SS -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -corner FF -format full_clock_expanded -digits 1 > $reports/4_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_limits.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $::env(OUT)
