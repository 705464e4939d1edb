set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
set reports $::env(FLOW_DIR)/reports

# ROUTER MARKERS
# The last routed round can end with a marker left (one metal spacing
# between an SRAM and a signal wire on M2 in run r22), and the trunk repair
# can add one between two nets that it did not move (run r24). The signal
# nets named in the slew round's report and in the trunk repair's added
# markers lose their wires and are routed again, incrementally, before the
# database is written. The trunks keep theirs. The slew round passes the
# ECO round's report on when it changes nothing.
set block [ord::get_db_block]
set trunks [clock_nets {clk apb_clk} trunk]

# A retry of the route after DRT-1231 runs this script again in a new
# session, which goes straight to the route.
set retry [info exists ::env(ROUTE_ATTEMPT)]
set marked {}
set unmended 0
if {!$retry} {
    foreach report [list $reports/5_6_slew_drc.rpt $reports/5_7_trunk_repair_added_drc.rpt] {
        if {![file exists $report]} {
            error "final.tcl: no router report $report"
        }
        set channel [open $report]
        set text [read $channel]
        close $channel
        foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
            set names {}
            foreach {match name} [regexp -all -inline {net:(\S+)} $marker] {
                set net [$block findNet $name]
                if {$net ne "NULL" && ![$net isSpecial] && $name ni $trunks} {
                    lappend names $name
                }
            }
            if {![llength $names]} {
                incr unmended
                puts "marker on a trunk or supply alone: [string map {\n { } \t {}} [string trim $marker]]"
            }
            foreach name $names {
                if {$name ni $marked} {
                    lappend marked $name
                }
            }
        }
    }
}

# A marker on a trunk alone (a cut spacing between two of its own vias
# beside a short with a signal net in trial r34) cannot be mended by moving
# signal nets, so the router repairs it in the same call. The marker count
# after the call, and the trunk check on the final database, hold the
# result.
if {$retry || [llength $marked] || $unmended} {
    set_routing_layers -signal M2-M7 -clock M2-M5
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3 0.3
    set_global_routing_layer_adjustment M4-M7 0.15
    if {!$retry} {
        puts "signal nets in the last route's markers: [llength $marked] $marked; markers on trunks or supplies alone: $unmended"
        set trunk_guides [save_guides $trunks]
        global_route -start_incremental
        foreach name $marked {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        restore_guides $trunk_guides
    }
    route_change $reports/6_final_drc.rpt $trunks
    set channel [open $reports/6_final_drc.rpt]
    set markers [regexp -all {violation type} [read $channel]]
    close $channel
    puts "router markers after the final reroute: $markers"
    if {$markers} {
        error "final.tcl: $markers router markers after the final reroute"
    }
}

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(OUT)].spef
write_spef $spef
read_spef -corner SS $spef
read_spef -corner FF $spef

# REPORTS
report_checks -path_delay max -corner SS -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/6_final_setup.txt
report_checks -path_delay min -corner FF -format full_clock_expanded -digits 1 > $reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_limits.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup -corner SS
report_clock_skew -hold -corner FF
report_design_area
report_layer_lengths "trunk nets" [clock_nets {clk apb_clk} trunk]
report_layer_lengths "leaf nets" [clock_nets {clk apb_clk} leaf]
