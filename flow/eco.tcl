set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] repair.tcl]
set reports $::env(FLOW_DIR)/reports
set stage [file rootname [file tail $::env(OUT)]]
set block [ord::get_db_block]
set clock_roots {clk apb_clk}
set trunks [clock_nets $clock_roots trunk]

set data_slew_limit 70    ;# the specification's limit on data nets, as in longlife.tcl
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {[$hold_buffer getWidth] * [$hold_buffer getHeight]}]

proc report_figures {stage} {
    set slow [sta::find_scene SS]
    set fast [sta::find_scene FF]
    lassign [cell_area] area cells hold_cells
    puts [format "%s: setup slack %s, TNS %s ps at SS, hold slack %s, TNS %s ps at FF" $stage \
        [sta::format_time [sta::worst_slack_scene $slow max] 1] \
        [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 1] \
        [sta::format_time [sta::worst_slack_scene $fast min] 1] \
        [sta::format_time [sta::total_negative_slack_scene_cmd $fast min] 1]]
    puts [format "%s: %d max slew and %d max cap violators, %d hold buffers, %.1f%% of cell area" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $hold_cells \
        [expr {100.0 * $hold_cells * $::buffer_area / $area}]]
}

# Terminals of every signal net, with the place and master of their cells
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# DETAILED ROUTE AND FINAL FIGURES
# A retry of the route after DRT-1231 runs this script again in a new
# session, which comes straight here.
proc route_and_report {} {
    global block reports stage trunks
    route_change $reports/${stage}_drc.rpt $trunks
    set drc_file [open $reports/${stage}_drc.rpt]
    puts "DRC markers after routing: [regexp -all {violation type} [read $drc_file]]"
    close $drc_file

    global_connect
    write_db $::env(OUT)
    write_def [file rootname $::env(OUT)].def

    # FINAL FIGURES
    # Extraction comes after the database is written, because it drops the
    # router's patches.
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file rootname $::env(OUT)].spef
    write_spef $spef
    read_spef -corner SS $spef
    read_spef -corner FF $spef

    report_figures "after ECO"
    report_checks -path_delay max -corner SS -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.txt
    report_checks -path_delay min -corner FF -format full_clock_expanded -digits 1 > $reports/${stage}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.txt
    report_clock_skew -setup -corner SS
    report_clock_skew -hold -corner FF
    report_design_area
    report_layer_lengths "trunk nets" $trunks
    exit
}

if {[info exists ::env(ROUTE_ATTEMPT)]} {
    define_process_corner -ext_model_index 0 X
    route_and_report
}

# PARASITICS OF THE ROUTED WIRES
# Extraction rewrites every wire in path order and drops the router's
# patches. The wires are copied onto the nets' global wires first and put
# back afterwards, so that the router later starts from its own result.
set kept_nets {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        [odb::dbWire_create $net 1] append $wire
        lappend kept_nets $net
    }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(OUT)]_start.spef
write_spef $spef
# With two corners, a single read leaves FF without parasitics.
read_spef -corner SS $spef
read_spef -corner FF $spef

foreach net $kept_nets {
    set copy [$net getGlobalWire]
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $copy
    odb::dbWire_destroy $copy
    $net setWireOrdered 0
}
puts "routed nets restored after extraction: [llength $kept_nets]"

# STARTING POINT
report_figures "routed"
report_checks -path_delay max -corner SS -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${stage}_start_setup.txt
report_checks -path_delay min -corner FF -format full_clock_expanded -digits 1 > $reports/${stage}_start_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_start_limits.txt

# A shift round with no hold miss leaves the database as it is, since a
# detailed route costs about ten minutes even when nothing changed.
if {[info exists ::env(FLOW_MODE)] && $::env(FLOW_MODE) eq "shift"
    && [sta::worst_slack_scene [sta::find_scene SS] min] >= 0
    && [sta::worst_slack_scene [sta::find_scene FF] min] >= 0} {
    puts "no hold miss in shift mode, database unchanged"
    write_db $::env(OUT)
    write_def [file rootname $::env(OUT)].def
    exit
}

# The slew round after the last ECO round changes only the drivers of data
# nets that read over the limit less its margin on the extracted wires. With
# none, the database and the last route's markers stand as they are.
set slew_round [expr {[info exists ::env(FLOW_MODE)] && $::env(FLOW_MODE) eq "slew"}]
if {$slew_round} {
    unset_case_analysis [get_ports test_mode]
    if {![dict size [slow_drivers $data_slew_limit $::env(ROUTED_SLEW_MARGIN)]]} {
        puts "no data net over the slew limit less [set ::env(ROUTED_SLEW_MARGIN)]%, database unchanged"
        file copy -force $reports/[file rootname [file tail $::env(IN)]]_drc.rpt $reports/${stage}_drc.rpt
        write_db $::env(OUT)
        write_def [file rootname $::env(OUT)].def
        exit
    }
}

# TRUNK GUIDES
set trunk_guides [save_guides $trunks]
puts "trunk nets with guides: [dict size $trunk_guides]"

set tree_cells [placed_cells $trunks]

# REPAIR
# The extracted parasitics stay on the nets that repair leaves alone, and
# the nets it changes are estimated from Steiner trees. The global routes
# rebuilt from the stored guides are no trees, so estimates from them stop
# with RSZ-0074, and merging them after a buffer removal stops with
# GRT-0703. The incremental route starts ahead of repair, so that it sees
# every net the repair makes.
set_routing_layers -signal M2-M7 -clock M2-M5
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
remove_fillers
set pins_before [net_pins]
set masters_before [cell_masters]
global_route -start_incremental
est::set_parasitics_src placement

# The nets that repair changes are estimated from Steiner trees until they
# are routed, and their routed wires are longer, so the ECO keeps a wider
# slew margin than the flow and runs twice. At 30%, chosen before the flow
# repaired on global routes, it rebuffered 3,767 nets in run r11 for 134
# routed misses, so it is now 15%.
# The ECO repairs hold on the extracted wires with a wider margin than the
# stages before it, which leaves the 4 to 6 ps by which flat timing at the
# top reads a block's internal hold worse than the block alone. At 9 ps from
# the tree on, estimated wires took 3,455 hold buffers at the tree stage
# against 2,108 and overflowed the global route (run r21).
# The shift round repairs hold alone. Its paths (the reset pins into the
# synchronizers' first stages, which test mode makes synchronous) have no
# hold check in the function constraints, and the function round after it
# times its buffers again.
# The slew round repairs slew alone, on the extracted wires, with test
# mode free so that the scan paths count too.
if {[info exists ::env(FLOW_MODE)] && $::env(FLOW_MODE) eq "shift"} {
    repair_hold $::env(ECO_HOLD_MARGIN)
} elseif {$slew_round} {
    repair_routed_slew $data_slew_limit $::env(ROUTED_SLEW_MARGIN)
} else {
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    upsize_slow_drivers $data_slew_limit $::env(ECO_SLEW_MARGIN)
    set_case_analysis 0 [get_ports test_mode]
    repair_setup $::env(ECO_SETUP_MARGIN)
    repair_hold $::env(ECO_HOLD_MARGIN)
}
report_figures "repaired, estimated"

# LEGALIZATION
legalize_changed $masters_before $tree_cells

set fill_cells [fill_cells]
filler_placement $fill_cells
global_connect
global_route -end_incremental
check_placement -verbose

restore_guides $trunk_guides

# WIRES TO REROUTE
# Nets whose terminals changed or moved lose their wires, and the router
# routes them again from their new guides. The incremental global route
# already removes the wires of the nets it routes again, so this pass
# normally finds none left. The trunks keep their wires in any case.
set pins_after [net_pins]
set rerouted 0
set trunks_changed 0
dict for {name pins} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
        continue
    }
    if {$name in $trunks} {
        incr trunks_changed
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "nets to reroute: $rerouted, changed trunk nets kept: $trunks_changed"

route_and_report
