set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] repair.tcl]
set reports $::env(FLOW_DIR)/reports
set stage [file rootname [file tail $::env(OUT)]]
set block [ord::get_db_block]

# The final route's extraction is read as it is. A change of threshold
# voltage keeps the cell's outline, pins and obstructions, so the wires and
# their parasitics stay valid and nothing is routed again.
read_spef -corner SS $::env(SPEF)
read_spef -corner FF $::env(SPEF)

set setup_margin $::env(SWAP_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# The worst slack that sta keeps for the design is not brought up to date
# by replace_cell (it read -391.6 ps after a swap, where a new session read
# +5.9 ps), so the figures are taken from the worst paths themselves.
proc worst_path_slack {side scene} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -corner $scene -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$end slack] < $worst} {
            set worst [$end slack]
        }
    }
    if {$worst eq ""} {
        error "vt_swap.tcl: no $side path at $scene"
    }
    return $worst
}

proc setup_figure {} {
    format "setup slack %s ps at SS, hold slack %s ps at FF" \
        [sta::format_time [worst_path_slack max SS] 1] [sta::format_time [worst_path_slack min FF] 1]
}
puts "final route: [setup_figure]"

# CANDIDATES
# Logic cells of the data paths alone. The clock tree, the clock gates and
# the flops keep their cells, so that no clock arrival and no hold check
# at a register changes.
set clock_drivers {}
foreach name [dict keys [clock_net_kinds {clk apb_clk}]] {
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set clock_drivers [[$iterm getInst] getName] 1
        }
    }
}

proc faster_cell {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+_ASAP7_75t_)(L|R)$} $master -> base]} {
        return ""
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|DECAP|FILLER|TAPCELL)} $master]} {
        return ""
    }
    if {[dict exists $::clock_drivers [$inst getName]]} {
        return ""
    }
    if {[[ord::get_db] findMaster ${base}SL] eq "NULL"} {
        return ""
    }
    return ${base}SL
}

# Worst hold slack through the cell's output
proc output_hold {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slack [get_property $pin slack_min]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# SWAP
# The worst path below the margin takes SLVT for every logic cell on it
# that has an SLVT twin, and the next worst follows. A swap that takes the
# hold slack through its cell below the lower of the ECO's hold margin and
# the slack before it is undone, and the cell is not tried again.
set tried [dict create]
set swapped {}
set undone 0
for {set round 1} {$round <= 200} {incr round} {
    set ends [find_timing_paths -path_delay max -corner SS -slack_max $setup_margin \
                  -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        break
    }
    set end [lindex $ends 0]
    set endpoint [get_full_name [$end pin]]
    set slack [$end slack]
    set changes {}
    foreach pin [[$end path] pins] {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        if {![regexp {^(.+)/[^/]+$} [get_full_name $pin] -> name]} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [dict exists $tried [$inst getName]]} {
            continue
        }
        dict set tried [$inst getName] 1
        set faster [faster_cell $inst]
        if {$faster eq ""} {
            continue
        }
        lappend changes [list $inst [[$inst getMaster] getName] [output_hold $inst] $faster]
    }
    if {![llength $changes]} {
        puts "round $round: no cell left to swap on the path to $endpoint"
        break
    }

    # The path's own objects are not read once a cell has changed.
    foreach change $changes {
        replace_cell [[lindex $change 0] getName] [lindex $change 3]
    }
    foreach change $changes {
        lassign $change inst master hold_before
        set floor [expr {min($hold_margin * 1e-12, $hold_before)}]
        if {[output_hold $inst] < $floor} {
            replace_cell [$inst getName] $master
            incr undone
        } else {
            lappend swapped [list [$inst getName] $master]
        }
    }
    puts "round $round: $endpoint at [sta::format_time $slack 1] ps, [llength $changes] cells tried, [setup_figure]"
}

puts "cells swapped to SLVT: [llength $swapped], swaps undone for hold: $undone"
set channel [open $reports/${stage}_cells.txt w]
foreach item $swapped {
    puts $channel [join $item " "]
}
close $channel
puts "after the swap: [setup_figure]"

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def

report_checks -path_delay max -corner SS -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.txt
report_checks -path_delay min -corner FF -format full_clock_expanded -digits 1 > $reports/${stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.txt
