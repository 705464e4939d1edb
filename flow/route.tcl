set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
set reports $::env(FLOW_DIR)/reports
set block [ord::get_db_block]
set clock_roots {clk apb_clk}

# TRUNK GUIDES
set trunk_guides [dict create]
foreach name [clock_nets $clock_roots trunk] {
    set guides {}
    foreach guide [[$block findNet $name] getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    dict set trunk_guides $name $guides
}
puts "trunk nets with guides: [llength [dict keys $trunk_guides]]"

# FILL
# Fill goes in ahead of routing, so that the router sees the decaps' M1.
# The filler follows the implant of its neighbours, so every flavour is offered.
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# GLOBAL ROUTE
# Every net of the trees routes as a clock, leaves on M2 to M5. Pin access
# crowds M2 and M3, so they keep the largest reserve.
dict for {name kind} [clock_net_kinds $clock_roots] {
    [$block findNet $name] setSigType CLOCK
}
set_routing_layers -signal M2-M7 -clock M2-M5
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_report_file $reports/5_congestion.rpt -verbose

dict for {name guides} $trunk_guides {
    set net [$block findNet $name]
    $net clearGuides
    foreach guide $guides {
        lassign $guide layer via_layer x0 y0 x1 y1 congested
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup -corner SS
report_clock_skew -hold -corner FF

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing and
# no diodes are placed.
check_antennas

global_connect
write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
