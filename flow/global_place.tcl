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

# SHARE ENGINE OUTPUT PORT
# The share engine's update and spill registers take the names of the
# grant-bank ports that they drive, so the seed put them in the grant
# cluster, 170 to 200 um from the multiplier that feeds them, while every
# path out of them has at least 0.7 ns of slack (trial r37). Left free, the
# placer pulled them further east (trial r38). Each bank's group, and the
# spill register, is moved as a whole onto the centroid of the share
# engine's own flops in the south band.
set port_pattern {^u_grant\.u_grant_bank\[(\d)\]\.u_ctrl\.upd_(interval|per_slot)\[|^u_share\.spill_(interval|per_slot)\[}
set groups [dict create]
set share_points {}
dict for {name point} $seeds {
    set plain [string map {\\ {}} $name]
    if {[regexp $port_pattern $plain -> bank]} {
        dict lappend groups [expr {$bank eq "" ? "spill" : "bank$bank"}] $name
    } elseif {[regexp {^u_share\.[^.]+$} $plain]} {
        lappend share_points $point
    }
}
proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
lassign [centroid $share_points] target_x target_y
dict for {group names} $groups {
    lassign [centroid [lmap name $names {dict get $seeds $name}]] group_x group_y
    foreach name $names {
        lassign [dict get $seeds $name] x y
        dict set seeds $name [list [expr {$x + $target_x - $group_x}] [expr {$y + $target_y - $group_y}]]
    }
    puts [format "placement seed: %s, %d registers moved by (%.1f, %.1f) um" $group [llength $names] \
        [expr {$target_x - $group_x}] [expr {$target_y - $group_y}]]
}

set seeded {}
foreach inst [$block getInsts] {
    set name [regsub {\$_.*$} [$inst getName] {}]
    if {[[$inst getMaster] isBlock] || ![dict exists $seeds $name]} {
        continue
    }
    lassign [dict get $seeds $name] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
        [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    lappend seeded $inst
}
puts "placement seed: [llength $seeded] of [dict size $seeds] registers placed"
if {[llength $seeded] < 0.9 * [dict size $seeds]} {
    error "placement seed: fewer than 90% of the seed's registers are in the netlist"
}

global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 \
    -overflow 0.2 -timing_driven_net_reweight_overflow {64 25}

estimate_parasitics -placement
report_wns
report_tns

write_db $::env(OUT)
