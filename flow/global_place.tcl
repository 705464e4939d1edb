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

# SHARED PORT REGISTERS
# A register that feeds several units takes the name of one port that it
# drives, so the seed left some of them far from their logic. Each group
# below is moved as a whole onto the centroid of the seeded flops of a
# target pattern:
# - The share engine's update registers, one group a bank, and its spill
#   register sat in the grant cluster, 170 to 200 um from the multiplier
#   that feeds them, with at least 0.7 ns of slack on their outputs (trial
#   r37). Left free, the placer pulled them further east (trial r38). They
#   go onto the share engine's own flops in the south band.
# - The arrival window's word is compared in all four arrival controllers
#   but sat 40 um east of bank 0's write-back entry, whose path from it
#   missed by 1.8 ps after the ECO rounds (trial r39). It goes onto the
#   four controllers' entries.
set moves {
    {^u_grant\.u_grant_bank\[0\]\.u_ctrl\.upd_(interval|per_slot)\[} {^u_share\.[^.]+$}
    {^u_grant\.u_grant_bank\[1\]\.u_ctrl\.upd_(interval|per_slot)\[} {^u_share\.[^.]+$}
    {^u_grant\.u_grant_bank\[2\]\.u_ctrl\.upd_(interval|per_slot)\[} {^u_share\.[^.]+$}
    {^u_grant\.u_grant_bank\[3\]\.u_ctrl\.upd_(interval|per_slot)\[} {^u_share\.[^.]+$}
    {^u_share\.spill_(interval|per_slot)\[} {^u_share\.[^.]+$}
    {^u_arrival\.u_arrival_bank\[0\]\.u_ctrl\.win_word\[} {^u_arrival\.u_arrival_bank\[\d\]\.u_ctrl\.entry\[}
}
proc seeds_matching {seeds pattern moves} {
    set names {}
    dict for {name point} $seeds {
        set plain [string map {\\ {}} $name]
        if {![regexp $pattern $plain]} {
            continue
        }
        set moved 0
        foreach {group target} $moves {
            if {$group ne $pattern && [regexp $group $plain]} {
                set moved 1
            }
        }
        if {!$moved} {
            lappend names $name
        }
    }
    return $names
}
proc centroid {seeds names} {
    set x 0.0
    set y 0.0
    foreach name $names {
        lassign [dict get $seeds $name] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}
set shifts {}
foreach {group target} $moves {
    set names [seeds_matching $seeds $group $moves]
    lassign [centroid $seeds [seeds_matching $seeds $target $moves]] target_x target_y
    lassign [centroid $seeds $names] group_x group_y
    lappend shifts $names [expr {$target_x - $group_x}] [expr {$target_y - $group_y}]
    puts [format "placement seed: %d registers of %s moved by (%.1f, %.1f) um" [llength $names] $group \
        [expr {$target_x - $group_x}] [expr {$target_y - $group_y}]]
}
foreach {names dx dy} $shifts {
    foreach name $names {
        lassign [dict get $seeds $name] x y
        dict set seeds $name [list [expr {$x + $dx}] [expr {$y + $dy}]]
    }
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
