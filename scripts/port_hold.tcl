source [file join [file dirname [info script]] check_common.tcl]

set check_script [info script]
set corner FF

proc picoseconds {seconds} {
    format %+.1f [expr {$seconds * 1e12}]
}

proc figure {label seconds detail} {
    check_note [format "%s %-6s %-40s %8s ps  %s" $::corner $::env(CHECK_MODE) $label [picoseconds $seconds] $detail]
}

proc plain_name {name} {
    string map {\\ {}} $name
}

# Synthesis adds the flop's kind to a register's name (stage1$_DFF_P_).
proc register_name {instance} {
    regsub {\$_\w+$} [plain_name $instance] {} name
    return $name
}

# The SRAM macros carry sequential models, so all_registers lists them too.
proc without_macros {pins} {
    set kept {}
    foreach pin $pins {
        if {[[[$pin instance] cell] name] ni $::env(MACRO_NAMES)} {
            lappend kept $pin
        }
    }
    return $kept
}

proc path_ends {args} {
    find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 {*}$args
}

proc worst_end {ends} {
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    return $worst
}

proc end_points {end} {
    set path [$end path]
    return "[plain_name [get_full_name [[$path start_path] pin]]] to [plain_name [get_full_name [$end pin]]]"
}

proc input_port {name} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
        error "no port $name"
    }
    return $port
}

# Slack with the data at the pin at the clock's source edge. The SDC's input
# delay, with the clock arrival at its reference register, is the start
# path's own arrival, so it is taken out here. OpenSTA cannot replace an
# input delay that has a reference pin.
proc slack_at_edge {end} {
    set start [[$end path] start_path]
    if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$start tag] -> clock mark]} {
        error "[get_full_name [$start pin]]: the path starts on no clock ([$start tag])"
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set input_delay [expr {[$start arrival] - [[sta::find_clock $clock] time $edge]}]
    list [expr {[$end slack] - $input_delay}] $input_delay
}

# PARENT
# One corner, FF, and one mode in each session. PARASITICS=placement times a
# placed database on the placement estimate, for trying the script out
# before a routed database exists. Its figures are no hand-off figures.
if {![info exists ::env(CHECK_MODE)]} {
    check_guarded port_hold {
        set database [check_database]
        set parasitics [check_setting PARASITICS spef]
        set spef [check_setting SPEF ""]
        if {$parasitics eq "placement"} {
            if {$spef ne ""} {
                error "PARASITICS=placement with SPEF $spef, choose one"
            }
            unset -nocomplain ::env(SPEF)
            read_db $database
            if {[check_routed [ord::get_db_block]]} {
                error "$database is routed, give its SPEF"
            }
            check_note "parasitics: ESTIMATED FROM THE PLACEMENT, no SPEF. These are no hand-off figures."
        } elseif {$parasitics ne "spef"} {
            error "PARASITICS is $parasitics, not spef or placement"
        } elseif {$spef eq ""} {
            error "no SPEF, set SPEF (or PARASITICS=placement on a placed database)"
        } elseif {![file isfile $spef]} {
            error "no SPEF $spef"
        }
        check_note "database $database"
        check_sessions $check_script [list $corner func $corner shift]
    }
    check_finish port_hold
}

# SESSION
set mode $::env(CHECK_MODE)
check_guarded port_hold {
    check_load_corner $corner $mode
    sta::worst_slack_cmd min

    # REGISTER TO REGISTER
    set clock_pins [without_macros [all_registers -clock_pins]]
    set data_pins [without_macros [all_registers -data_pins]]
    set worst [worst_end [find_timing_paths -path_delay min -group_path_count 1 -from $clock_pins -to $data_pins]]
    if {$worst eq ""} {
        error "no register-to-register hold path"
    }
    figure "register to register" [$worst slack] [end_points $worst]

    # APB WRITE DATA
    # Against the SDC's own input delay, in the function mode only.
    if {$mode eq "func"} {
        set worst [worst_end [path_ends -from [input_port {apb_wdata[*]}]]]
        if {$worst eq ""} {
            error "no hold path from apb_wdata"
        }
        figure "apb_wdata, SDC input delay" [$worst slack] [end_points $worst]
    }

    # SHIFT MODE PORTS
    # The reset pins are read at the first stage of their synchronizers,
    # and a worse path from the same pin is reported beside it.
    if {$mode eq "shift"} {
        foreach {name register} {rst_n u_core_reset.stage1 apb_rst_n u_apb_reset.stage1} {
            set ends [path_ends -from [input_port $name]]
            set at_register {}
            foreach end $ends {
                if {[register_name [get_full_name [[$end pin] instance]]] eq $register} {
                    lappend at_register $end
                }
            }
            set end [worst_end $at_register]
            if {$end eq ""} {
                check_line 0 "$corner $mode: no hold path from $name to $register"
                continue
            }
            lassign [slack_at_edge $end] slack input_delay
            figure "$name, input delay 0" $slack "[end_points $end] (SDC input delay [picoseconds $input_delay] ps)"
            set worst [worst_end $ends]
            if {$worst ne $end && [$worst slack] < [$end slack]} {
                figure "$name elsewhere, input delay 0" [lindex [slack_at_edge $worst] 0] [end_points $worst]
            }
        }

        # SCAN INPUTS
        # OpenSTA passes no clock edge through a clock gate whose SE is held
        # at 1, so chains that begin behind a gate would have no check. The
        # scan inputs drive SI pins alone, so they are read with scan_enable
        # free. A chain whose first flop still has no clocked check is named
        # and fails, and the others are still read.
        unset_case_analysis [input_port scan_enable]
        set chain_slacks {}
        foreach index {0 1 2 3 4 5 6 7} {
            set port [input_port "scan_in\[$index\]"]
            set end [worst_end [path_ends -from $port]]
            if {$end eq ""} {
                set loose [lindex [find_timing_paths -from $port -path_delay min -unconstrained -endpoint_path_count 1] 0]
                set target [expr {$loose eq "" ? "no pin" : [plain_name [get_full_name [$loose pin]]]}]
                check_line 0 "$corner $mode: no hold check from scan_in\[$index\], it reaches $target unclocked"
                continue
            }
            lassign [slack_at_edge $end] slack input_delay
            figure "scan_in\[$index\], input delay 0" $slack "[end_points $end] (SDC input delay [picoseconds $input_delay] ps)"
            if {$index < 7} {
                lappend chain_slacks [list $slack $index]
            }
        }
        if {[llength $chain_slacks]} {
            lassign [lindex [lsort -real -index 0 $chain_slacks] 0] slack index
            figure "scan_in\[0\] to \[6\] worst, input delay 0" $slack \
                "scan_in\[$index\], [llength $chain_slacks] of 7 chains read"
        }
    }
}
check_finish "port_hold $corner $mode"
