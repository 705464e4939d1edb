set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] repair.tcl]
set reports $::env(FLOW_DIR)/reports
set block [ord::get_db_block]
set clock_roots {clk apb_clk}

# CLOCK NETS
set clock_names [concat [clock_nets $clock_roots trunk] [clock_nets $clock_roots leaf]]
dict for {name kind} [clock_net_kinds $clock_roots] {
    [$block findNet $name] setSigType CLOCK
}

set tree_cells [placed_cells $clock_names]

# CLOCK PARASITICS
# The global routes of the clock nets are not the ones they keep, so their
# parasitics come from Steiner trees instead, which on the clock nets
# of run r08 read within 3% of the extracted capacitance. A SPEF replaces
# every estimate of its corner, so the clock nets' are spliced into one
# file with the global routes' own.
set clock_spef [file rootname $::env(OUT)]_clock
set routed_spef [file rootname $::env(OUT)]_routed
estimate_parasitics -placement -spef_file $clock_spef.spef

proc estimate_routed {} {
    estimate_parasitics -global_routing -spef_file $::routed_spef.spef
    foreach corner {SS FF} {
        set count [splice_spef_nets ${::routed_spef}_$corner.spef ${::clock_spef}_$corner.spef $::clock_names]
        read_spef -corner $corner ${::routed_spef}_$corner.spef
    }
    puts "clock nets estimated from Steiner trees: $count"
    est::set_parasitics_src global_routing
}

# GLOBAL ROUTE
# Every net is routed, so that the clock nets' use of each layer is
# counted, and the clock nets then get the guides of the trunk stage back.
# Routed again among the signals, a trunk took 60 ps of detour. Pin access
# crowds M2 and M3, so they keep the largest reserve.
set clock_guides [save_guides $clock_names]
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_report_file $reports/5_congestion.rpt -verbose
restore_guides $clock_guides

proc report_stage {title} {
    puts "$title: setup [sta::format_time [sta::worst_slack_scene [sta::find_scene SS] max] 1] ps at SS,\
        TNS [sta::format_time [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max] 1] ps,\
        hold [sta::format_time [sta::worst_slack_scene [sta::find_scene FF] min] 1] ps at FF,\
        [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] cap violators"
}
estimate_routed
report_stage "global route"

# REPAIR ON GLOBAL ROUTES
# Nets that cross the macro columns can only pass over them on M6, and
# where M6 is full they detour through the south band, up to six times
# their span. Placement sees none of this, so repair runs again here on
# the routed lengths, and the ECO stage is left with the rest.
# The tree keeps its place while the repaired cells are legalized.
proc legalize_and_reroute {} {
    foreach inst $::tree_cells {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $::tree_cells {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_route -end_incremental
    restore_guides $::clock_guides
    estimate_routed
}

# The repaired nets are routed again after each round, and some take new
# detours: in run r11 a round that ended at -19 ps read -118 ps once its
# cells were legalized and routed. Rounds repeat on the new routes. Hold is
# repaired in the first round and again in the last, because the setup
# repair of the later rounds resizes cells on hold paths too (trial r33,
# -1.4 ps at FF after the second round).
foreach round {1 2 3} {
    global_route -start_incremental
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    set_case_analysis 0 [get_ports test_mode]
    repair_setup $::env(SETUP_MARGIN)
    if {$round != 2} {
        repair_hold $::env(HOLD_MARGIN)
    }
    legalize_and_reroute
    report_stage "repair round $round"
}
report_checks -path_delay max -corner SS -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/5_global_route_setup.txt
report_checks -path_delay min -corner FF -digits 1 > $reports/5_global_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_global_route_limits.txt
report_design_area

# FILL
# Fill goes in ahead of detailed routing, so that the router sees the
# decaps' M1.
set fill_cells [fill_cells]
filler_placement $fill_cells
global_connect
check_placement -verbose

# ANTENNAS
# The kit has no antenna rules in its technology LEF and no diode cell, so
# repair finds nothing to mend (GRT-0246 says so). The routed wires are
# checked again after detailed routing.
repair_antennas

write_db $::env(OUT)
