set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] repair.tcl]
set reports $::env(FLOW_DIR)/reports
set stage [file rootname [file tail $::env(OUT)]]
set block [ord::get_db_block]
set clock_roots {clk apb_clk}

# HOLD IN SHIFT MODE
# This session reads the shift constraints. Their hold paths that the
# function constraints leave unchecked (the reset pins into the first
# synchronizer stages, which test mode makes synchronous) are repaired
# here, on placement estimates, and the ECO's function round times the
# new buffers again.
if {$::env(FLOW_MODE) ne "shift"} {
    error "shift_hold.tcl: FLOW_MODE is $::env(FLOW_MODE), not shift"
}
set clock_names [concat [clock_nets $clock_roots trunk] [clock_nets $clock_roots leaf]]
set clock_guides [save_guides $clock_names]
set tree_cells [placed_cells $clock_names]

proc report_hold {title} {
    puts "$title: hold [sta::format_time [sta::worst_slack_scene [sta::find_scene SS] min] 1] ps at SS,\
        [sta::format_time [sta::worst_slack_scene [sta::find_scene FF] min] 1] ps at FF in shift mode"
}

set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
remove_fillers
set masters_before [cell_masters]
global_route -start_incremental
estimate_parasitics -placement
report_hold "global route"
report_checks -path_delay min -corner FF -digits 1 > $reports/${stage}_start_hold.txt
repair_hold $::env(HOLD_MARGIN)
report_hold "repaired"

# LEGALIZATION
legalize_changed $masters_before $tree_cells
filler_placement [fill_cells]
global_connect
check_placement -verbose
global_route -end_incremental
restore_guides $clock_guides

estimate_parasitics -placement
report_hold "legalized"
report_checks -path_delay min -corner FF -digits 1 > $reports/${stage}_hold.txt
write_db $::env(OUT)
