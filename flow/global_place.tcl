source [file join [file dirname [info script]] libraries.tcl]

# SEED
# Flops stand where the seed placement put their registers while the placer
# spreads the other cells around them. A netlist change then leaves the units
# where they were, and only flops without a seat are placed anew (run r33).
# The placer holds placed cells only until its first overflow target of 0.2,
# so placement ends there, and its second timing-driven round comes at 0.25.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set seeds [dict create]
set seed_stream [open $::env(PLACEMENT_SEED)]
while {[gets $seed_stream line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign [split $line] name x y
    dict set seeds $name [list $x $y]
}
close $seed_stream

# The share engine's update and spill registers are left to the placer.
# The update registers take the names of the grant-bank ports that they
# drive, and the seed put them in the grant cluster, 170 to 200 um from
# the multiplier, while their outputs have 0.7 ns of slack (trial r37).
set unseeded {^u_grant\.u_grant_bank\[\d\]\.u_ctrl\.upd_(interval|per_slot)\[|^u_share\.spill_(interval|per_slot)\[}
set seeded {}
set left_free 0
foreach inst [$block getInsts] {
    set name [regsub {\$_.*$} [$inst getName] {}]
    if {[[$inst getMaster] isBlock] || ![dict exists $seeds $name]} {
        continue
    }
    if {[regexp $unseeded [string map {\\ {}} $name]]} {
        incr left_free
        continue
    }
    lassign [dict get $seeds $name] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
        [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    lappend seeded $inst
}
puts "placement seed: [llength $seeded] of [dict size $seeds] registers placed, $left_free left to the placer"
if {[llength $seeded] < 0.9 * [dict size $seeds]} {
    error "placement seed: fewer than 90% of the seed's registers are in the netlist"
}

global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 \
    -overflow 0.2 -timing_driven_net_reweight_overflow {64 25}

estimate_parasitics -placement
report_wns
report_tns

write_db $::env(OUT)
