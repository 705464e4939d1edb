source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
set reports $::env(FLOW_DIR)/reports
set block [ord::get_db_block]

# CLOCK NETS FIRST
# Routed among the signals, the trunks left their via stacks for M2 to M4
# jogs of 1 to 4 um between neighbouring clock gate pins. The clock nets
# are routed first on an empty field, every other net without its guides,
# and the signals are routed around them after.
set clock_names [concat [clock_nets {clk apb_clk} trunk] [clock_nets {clk apb_clk} leaf]]
set is_clock [dict create]
foreach name $clock_names {
    dict set is_clock $name 1
}
set signal_names {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $is_clock [$net getName]] && [llength [$net getGuides]]} {
        lappend signal_names [$net getName]
    }
}
set signal_guides [save_guides $signal_names]
foreach name $signal_names {
    [$block findNet $name] clearGuides
}
puts "clock nets routed first: [llength $clock_names], signal nets held back: [llength $signal_names]"
detailed_route -output_drc $reports/5_route_clock_drc.rpt -verbose 1

# DETAILED ROUTE
restore_guides $signal_guides
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1

# ANTENNAS
check_antennas

global_connect
write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
