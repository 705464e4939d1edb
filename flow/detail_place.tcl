source [file join [file dirname [info script]] libraries.tcl]
set reports $::env(FLOW_DIR)/reports

# REPAIR
# test_mode is freed for the electrical repair alone. Nets that follow only
# from it are constant in every mode, so repair skips them otherwise, yet
# they are wires with a slew limit all the same. Freed for timing too, it
# would hold the reset bypass to the rst_n bound that only function sets.
# cap_margin 20 holds every driver to 80% of its Liberty limit.
proc repair_electrical {} {
    unset_case_analysis [get_ports test_mode]
    estimate_parasitics -placement
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    set_case_analysis 0 [get_ports test_mode]
}

# PORT BUFFERS
# Every switching port gets its own buffer next to the pin, so the boundary
# registers see the port's driver and load through one known cell.
buffer_ports -inputs -outputs

repair_electrical

# LEGALIZATION
# Legalization moves some cells by tens of um out of the packed channels,
# so the nets are repaired once more on legal sites.
detailed_placement
repair_electrical
detailed_placement

# TIMING
# Setup is repaired on legal sites, with a margin for the clock tree and the
# routed wires that are still to come.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES
# The port and repair buffers are made with open supply pins.
global_connect

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.txt
report_checks -path_delay min -digits 1 > $reports/3_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_limits.txt
report_wns
report_tns
report_worst_slack -max
report_design_area

write_db $::env(OUT)
