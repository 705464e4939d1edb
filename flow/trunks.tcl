source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]

# TRUNKS
# The router takes one layer range for every clock net, so the trunks are
# routed here on their own, on M6 and M7, and the routing stage keeps these
# guides for them.
set trunks [clock_nets {clk apb_clk} trunk]
puts "trunk nets: [llength $trunks]"
set_routing_layers -signal M6-M7 -clock M6-M7
set_nets_to_route $trunks
global_route -verbose
set trunk_guides [save_guides $trunks]

# LEAVES
# Leaf nets are routed next, alone on M2 to M5. Routed with the signals,
# the leaf nets of small clock gates took detours of three to six times
# their span, and their slew and insertion with them.
set leaves [clock_nets {clk apb_clk} leaf]
puts "leaf nets: [llength $leaves]"
set_routing_layers -signal M2-M5 -clock M2-M5
set_nets_to_route $leaves
global_route -verbose
restore_guides $trunk_guides

write_db $::env(OUT)
