# Sourced by metal_eco.py, with the spares connected inside an incremental
# global route, this script routes, writes and extracts the database, and
# then reports the new paths in the function mode. Run alone with IN and
# SPEF, it reports them in the session's mode (FLOW_MODE=shift for shift).
set reports $::env(FLOW_DIR)/reports
set stage [file rootname [file tail $::env(IN)]]
file mkdir $reports

# A retry of the detailed route runs this script alone in a new session,
# on the database written at the failed attempt, with the changed nets in
# ECO_NETS.
if {[info exists ::env(ROUTE_ATTEMPT)]} {
    set ::clock_tree_built 1
    source [file join [file dirname [info script]] corners.tcl]
    source [file join [file dirname [info script]] clock_nets.tcl]
    set ::eco_nets $::env(ECO_NETS)
}

if {[info exists ::eco_nets]} {
    set block [ord::get_db_block]
    set stage [file rootname [file tail $::env(OUT)]]

    # GLOBAL ROUTE
    if {![info exists ::env(ROUTE_ATTEMPT)]} {
        global_route -end_incremental
        restore_guides $::eco_trunk_guides
    }

    # DETAILED ROUTE
    set ::env(ECO_NETS) $::eco_nets
    route_change $reports/${stage}_drc.rpt [clock_nets {clk apb_clk} trunk]
    if {[info exists ::env(ROUTE_REMOVED)]} {
        lappend ::eco_nets {*}$::env(ROUTE_REMOVED)
    }

    set drc_file [open $reports/${stage}_drc.rpt]
    set markers [regexp -all {violation type} [read $drc_file]]
    close $drc_file
    puts "DRC markers after routing: $markers"

    set unrouted {}
    foreach name $::eco_nets {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
            lappend unrouted $name
        }
    }
    puts "nets rerouted: [llength $::eco_nets], left without a wire: [llength $unrouted] $unrouted"
    set rerouted_file [open $reports/${stage}_rerouted.txt w]
    puts $rerouted_file [join [lsort $::eco_nets] \n]
    close $rerouted_file

    global_connect
    if {$markers || [llength $unrouted]} {
        write_db [file rootname $::env(OUT)]_failed.odb
        error "metal_eco.tcl: $markers DRC markers, [llength $unrouted] nets without a wire"
    }
    write_db $::env(OUT)
    write_def [file rootname $::env(OUT)].def

    # PARASITICS
    # Extraction rewrites the wires and drops the router's patches, so it
    # comes after the database is written.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file rootname $::env(OUT)].spef
    write_spef $spef
} else {
    set ::clock_tree_built 1
    source [file join [file dirname [info script]] corners.tcl]
    set spef $::env(SPEF)
}
read_spef -corner SS $spef
read_spef -corner FF $spef

# NEW PATHS
# Sign-off holds scan_enable at 0 in the function mode, and so do these reports.
set mode func
if {[info exists ::env(FLOW_MODE)] && $::env(FLOW_MODE) eq "shift"} {
    set mode shift
} else {
    set_case_analysis 0 [get_ports scan_enable]
}

# The patch reaches some read data registers through the existing read mux,
# so the endpoints are found forward from the new nets through logic.
set endpoints {}
set launches {}
set patch_pins {}
set visited [dict create]
set front {}
foreach net [[ord::get_db_block] getNets] {
    if {[string match eco_* [$net getName]]} {
        lappend front $net
    }
}
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $visited $pin]} {
                continue
            }
            dict set visited $pin 1
            if {[[$inst getMaster] isSequential]} {
                if {[$iterm isInputSignal]} {
                    lappend endpoints [get_pins $pin]
                } elseif {[$iterm isOutputSignal]} {
                    lappend launches [get_pins "[$inst getName]/CLK"]
                }
                continue
            }
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match eco_* [$net getName]]} {
                lappend patch_pins [get_pins $pin]
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set front $next
}
if {[llength $endpoints] != 5 || [llength $launches] != 1} {
    error "metal_eco.tcl: [llength $endpoints] patched D pins and [llength $launches] new flops, expected 5 and 1"
}

report_checks -path_delay max -corner SS -to $endpoints -group_path_count 10 -format end
report_checks -path_delay min -corner FF -to $endpoints -group_path_count 10 -format end
report_checks -path_delay max -corner SS -from $launches -group_path_count 10 -format end
report_checks -path_delay min -corner FF -from $launches -group_path_count 10 -format end
report_checks -path_delay max -corner SS -through $patch_pins -group_path_count 10 -endpoint_path_count 1 -format end

set setup_file $reports/${stage}_${mode}_new_setup.txt
set hold_file $reports/${stage}_${mode}_new_hold.txt
report_checks -path_delay max -corner SS -to $endpoints -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $setup_file
report_checks -path_delay max -corner SS -through $patch_pins -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $setup_file
report_checks -path_delay max -corner SS -from $launches -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $setup_file
report_checks -path_delay min -corner FF -to $endpoints -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 > $hold_file
report_checks -path_delay min -corner FF -through $patch_pins -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 >> $hold_file
report_checks -path_delay min -corner FF -from $launches -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 >> $hold_file

# SLEW AND CAPACITANCE
set electrical_file $reports/${stage}_${mode}_electrical.txt
report_check_types -max_slew -max_capacitance -violators -corner SS > $electrical_file
report_check_types -max_slew -max_capacitance -violators -corner FF >> $electrical_file
set electrical [open $electrical_file]
set misses [regexp -all {\(VIOLATED\)} [read $electrical]]
close $electrical
puts "slew and capacitance misses at SS and FF over the whole block: $misses"

puts [format "%s mode: worst setup %s ps at SS, worst hold %s ps at FF over the whole block" $mode \
    [sta::format_time [sta::worst_slack_scene [sta::find_scene SS] max] 1] \
    [sta::format_time [sta::worst_slack_scene [sta::find_scene FF] min] 1]]
