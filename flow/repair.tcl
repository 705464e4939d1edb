# Cell area without macros and fill, with the hold buffers among the cells
proc cell_area {} {
    set area 0
    set cells 0
    set hold_cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        incr cells
        if {[string match hold* [$inst getName]]} {
            incr hold_cells
        }
    }
    list $area $cells $hold_cells
}

# Setup repair in two passes. SLVT is held back from the first, and then
# serves only the paths that the other flavours could not close.
proc repair_setup {margin} {
    repair_timing -setup -setup_margin $margin -skip_buffer_removal
    unset_dont_use {*_ASAP7_75t_SL}
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
    repair_timing -setup -setup_margin $margin -skip_buffer_removal
    set_dont_use {*_ASAP7_75t_SL}
}

# Hold buffers of every stage share 8% of the cell area, in BUFx2 units.
# RSZ-0060 at the buffer limit is an error that would end the session, so
# the buffers placed until then stay and the stage goes on.
proc repair_hold {margin} {
    lassign [cell_area] area cells hold_cells
    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set room [expr {0.08 * $area / ([$buffer getWidth] * [$buffer getHeight]) - $hold_cells}]
    puts "hold buffers before repair: $hold_cells, room for [expr {int($room)}]"
    if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent [expr {max(0.0, 100.0 * $room / $cells)}]} message]} {
        puts "hold repair stopped: $message"
    }
}

# SLEW ON ROUTED WIRES
# repair_design judges a net by its Steiner tree, so a routed net that goes
# round a macro column can miss the slew limit while its estimate passes.
# In run r12, net48985 read 25.9 ps at wire48994/A from its Steiner tree
# and 70.2 ps extracted (15.3 fF of wire for a 27 um span), and no repair
# round mended it.

# Driver cells of the nets over the limit less the margin, with their
# output pins on those nets
proc slow_drivers {limit margin} {
    set_max_transition [expr {$limit * (1 - $margin / 100.0)}] [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set_max_transition $limit [current_design]

    set drivers {}
    foreach line [split $report "\n"] {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            error "slow_drivers: unparsed line: $line"
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "slow_drivers: no pin $name"
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] == 1} {
            dict lappend drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] $driver
        }
    }
    return $drivers
}

# Next size of a cell's family with at least twice its drive, else the
# largest, or none for sequential and dont_touch cells
proc larger_size {inst} {
    set cell [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^(.+x)([0-9]+)([a-z]*)_ASAP7_75t_([A-Z]+)$} $cell -> family drive suffix vt]
        || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $cell]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![regexp {^(.+x)([0-9]+)([a-z]*)_ASAP7_75t_([A-Z]+)$} [$master getName] -> other_family other_drive other_suffix other_vt]
                || $other_family ne $family || $other_vt ne $vt || $other_drive <= $drive} {
                continue
            }
            set enough [expr {$other_drive >= 2 * $drive}]
            set best_enough [expr {$best ne "" && $best_drive >= 2 * $drive}]
            if {$best eq "" || ($enough && (!$best_enough || $other_drive < $best_drive))
                || (!$enough && !$best_enough && $other_drive > $best_drive)} {
                set best $master
                set best_drive $other_drive
            }
        }
    }
    return $best
}

# The ECO rounds size drivers up, read on the extracted parasitics.
proc upsize_slow_drivers {limit margin} {
    set block [ord::get_db_block]
    set sized 0
    foreach inst [dict keys [slow_drivers $limit $margin]] {
        set name [$inst getName]
        set cell [[$inst getMaster] getName]
        set best [larger_size $inst]
        if {$best eq ""} {
            puts "slew driver $name ($cell) has no larger size"
            continue
        }
        $inst swapMaster $best
        puts "slew driver $name sized from $cell to [$best getName]"
        incr sized
    }
    puts "drivers sized up for slew on routed wires: $sized"
}

# The slew stage after the last ECO round sizes a driver up where it can,
# and otherwise puts a BUFx4 next to it to drive the routed wire (in run r22
# an AO21x2 with 7.9 fF of wire read 71.8 ps, and a scan flop's QN 67.5 ps).
# Returns the number of changed drivers.
proc repair_routed_slew {limit margin} {
    set block [ord::get_db_block]
    set buffer [lindex [get_lib_cells */BUFx4_ASAP7_75t_R] 0]
    set dbu [$block getDbUnitsPerMicron]
    set changed 0
    dict for {inst outputs} [slow_drivers $limit $margin] {
        set name [$inst getName]
        set cell [[$inst getMaster] getName]
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
            puts "slew driver $name ($cell) left as it is"
            continue
        }
        set best [larger_size $inst]
        if {$best ne ""} {
            $inst swapMaster $best
            puts "slew driver $name sized from $cell to [$best getName]"
            incr changed
            continue
        }
        foreach output [lsort -unique $outputs] {
            set net [get_nets -of_objects $output]
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell $buffer -net $net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name slew_buffer_$changed -net_name slew_net_$changed
            puts "slew driver $name ($cell): BUFx4 on [get_full_name $output]"
        }
        incr changed
    }
    puts "drivers changed for slew on routed wires: $changed"
    return $changed
}

# LEGALIZATION
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# A new or resized cell set against an unchanged one can take the last
# access point of that cell's edge pin, and the router then stops with
# DRT-1231 (the SE and SI pins of two scan flops in r08). New and resized
# cells keep one site free on each side while they are legalized, and the
# given cells (the clock tree) keep their place.
proc legalize_changed {masters_before locked} {
    set padded 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
            dpl::set_padding_inst $inst 1 1
            incr padded
        }
    }
    puts "new or resized cells kept one site apart: $padded"
    foreach inst $locked {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return $padded
}
