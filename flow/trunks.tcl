source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]

# TRUNK GUIDES
# The router takes one layer range for every clock net, so the trunks are
# routed here on their own, on M6 and M7, and the routing stage keeps these
# guides for them.
set trunks [clock_nets {clk apb_clk} trunk]
puts "trunk nets: [llength $trunks]"
set_routing_layers -signal M6-M7 -clock M6-M7
set_nets_to_route $trunks
global_route -verbose

write_db $::env(OUT)
