source [file join [file dirname [info script]] check_common.tcl]

set limit [check_setting CHECK_SLEW_LIMIT 45.0]
set shown_max 100

proc pin_slew {pin} {
    set slew 0.0
    foreach property {slew_max slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {![string is double -strict $value]} {
            error "no slew at [get_full_name $pin]"
        }
        set slew [expr {max($slew, $value)}]
    }
    return $slew
}

proc pin_class {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    switch -regexp -- $cell {
        {^ICG}                 { return "clock gate" }
        {^(BUF|HB|CKBUF)}      { return buffer }
        {^(INV|CKINV)}         { return inverter }
        {^fake}                { return macro }
        {^(SDF|DFF|DHL|DLL)}   { return register }
        default                { return other }
    }
}

# PARENT
if {![info exists ::env(CHECK_CORNER)]} {
    check_guarded check_clock_slew {
        check_database
        set corners [check_setting CHECK_CORNERS "SS TT FF"]
        set sessions {}
        foreach corner $corners {
            lappend sessions $corner func $corner shift
        }
        check_sessions [info script] $sessions
    }
    check_finish check_clock_slew
}

# CORNER AND MODE SESSION
check_guarded check_clock_slew {
    set corner $::env(CHECK_CORNER)
    set mode $::env(CHECK_MODE)
    check_load_corner $corner $mode

    set db_nets [sta::find_all_clk_nets]
    if {![llength $db_nets]} {
        error "no clock network found"
    }

    # PINS OF THE TREE
    set seen [dict create]
    set worst [dict create]
    set counts [dict create]
    set over {}
    puts "clock nets of $corner $mode (pins, worst slew, at)"
    foreach db_net $db_nets {
        set net [sta::find_net [$db_net getName]]
        set net_worst 0.0
        set net_at ""
        set pins [sta::net_pins $net]
        foreach pin $pins {
            set name [get_full_name $pin]
            set slew [pin_slew $pin]
            dict set seen $name 1
            set class [pin_class $pin]
            dict incr counts $class
            if {![dict exists $worst $class] || $slew > [lindex [dict get $worst $class] 0]} {
                dict set worst $class [list $slew $name]
            }
            if {$slew > $net_worst} {
                set net_worst $slew
                set net_at $name
            }
            if {$slew > $limit} {
                lappend over [list $slew $name $class]
            }
        }
        puts [format "    %-40s %5d %8.1f  %s" [get_full_name $net] [llength $pins] $net_worst $net_at]
    }

    # WIRES
    # A clock net left unrouted has no parasitics in the SPEF, so its slew
    # would read low. On a routed database every net of the tree must carry wire.
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        set bare {}
        foreach db_net $db_nets {
            set terms [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]]}]
            if {$terms > 1 && [$db_net getWire] eq "NULL"} {
                lappend bare [$db_net getName]
            }
        }
        set text "$corner $mode: [llength $bare] of [llength $db_nets] clock nets without wires"
        if {[llength $bare]} {
            append text ": [lrange $bare 0 4]"
        }
        check_line [expr {![llength $bare]}] $text
    }

    # COVERAGE
    # Every register and macro clock pin and both pins of every clock gate
    # must be on a net of the tree, or a clock pin would go unchecked.
    set sinks [all_registers -clock_pins]
    set gates [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK || lib_pin_name == GCLK"]
    set missing {}
    foreach pin [concat $sinks $gates] {
        if {![dict exists $seen [get_full_name $pin]]} {
            lappend missing [get_full_name $pin]
        }
    }
    set text "$corner $mode: [llength $db_nets] clock nets, [dict size $seen] pins, [llength $missing] register or gate clock pins off the tree"
    if {[llength $missing]} {
        append text ": [lrange $missing 0 4]"
    }
    check_line [expr {![llength $missing]}] $text

    # SLEW BY CLASS
    foreach class {port buffer inverter "clock gate" register macro other} {
        if {![dict exists $counts $class]} {
            continue
        }
        lassign [dict get $worst $class] slew name
        check_line [expr {$slew <= $limit}] [format "%s %s: %d %s pins, worst %.1f ps at %s (limit %.0f ps)" \
            $corner $mode [dict get $counts $class] $class $slew $name $limit]
    }

    set over [lsort -real -decreasing -index 0 $over]
    foreach item [lrange $over 0 [expr {$shown_max - 1}]] {
        lassign $item slew name class
        check_line 0 [format "%s %s: %s pin %s slew %.1f ps" $corner $mode $class $name $slew]
    }
    if {[llength $over] > $shown_max} {
        check_line 0 "$corner $mode: [expr {[llength $over] - $shown_max}] more clock pins over $limit ps"
    }
}
check_finish "check_clock_slew $::env(CHECK_CORNER) $::env(CHECK_MODE)"
