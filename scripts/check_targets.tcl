source [file join [file dirname [info script]] check_common.tcl]

set skew_limit [check_setting CHECK_SKEW_LIMIT 80.0]
set hold_limit [check_setting CHECK_HOLD_LIMIT 8.0]
set hold_prefix [check_setting CHECK_HOLD_PREFIX hold]
set slvt_limit [check_setting CHECK_SLVT_LIMIT 25.0]
set utilization_target [check_setting CHECK_UTILIZATION 56.0]
set utilization_tolerance [check_setting CHECK_UTILIZATION_TOLERANCE 1.0]
set cap_share [check_setting CHECK_CAP_SHARE 80.0]
set shown_max 50

# Fill, taps, end caps and decaps are not counted as standard cells.
proc physical_only {master} {
    expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
          || [regexp {^(FILLER|FILL|DECAP|TAPCELL)} [$master getName]]}
}

proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight]}
}

# Liberty max_capacitance of every output pin, in farads, by cell/pin
proc liberty_cap_limits {files} {
    set limits [dict create]
    set pattern {(cell|pin|bus)\s*\(\s*"?([^)"]*?)"?\s*\)|max_capacitance\s*:\s*([0-9.eE+-]+)|capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)}
    foreach path $files {
        set channel [open $path rb]
        set text [read $channel]
        close $channel
        if {[string match *.gz $path]} {
            set text [zlib gunzip $text]
        }
        set unit ""
        set cell ""
        set pin ""
        foreach {all keyword name limit scale unit_name} [regexp -all -inline $pattern $text] {
            if {$scale ne ""} {
                set unit [expr {$scale * [dict get {ff 1e-15 pf 1e-12} [string tolower $unit_name]]}]
            } elseif {$keyword eq "cell"} {
                set cell $name
            } elseif {$keyword ne ""} {
                set pin $name
            } elseif {$limit ne ""} {
                if {$unit eq ""} {
                    error "$path: max_capacitance before capacitive_load_unit"
                }
                dict set limits $cell/$pin [expr {$limit * $unit}]
            }
        }
    }
    return $limits
}

# PARENT
if {![info exists ::env(CHECK_CORNER)]} {
    check_guarded check_targets {
        read_db [check_database]
        set block [ord::get_db_block]

        # CELLS
        set cell_area 0.0
        set cells 0
        set slvt 0
        set hold_area 0.0
        set hold_count 0
        set hold_masters [dict create]
        set clock_buffers 0
        set spare_area 0.0
        set spare_count 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [physical_only $master]} {
                continue
            }
            set area [master_area $master]
            set cell_area [expr {$cell_area + $area}]
            incr cells
            if {[string match *_SL [$master getName]]} {
                incr slvt
            }
            if {[regexp "^${hold_prefix}\[0-9\]+$" [$inst getName]]} {
                set hold_area [expr {$hold_area + $area}]
                incr hold_count
                dict incr hold_masters [$master getName]
            }
            if {[string match clkbuf_* [$inst getName]]} {
                incr clock_buffers
            }
            if {[string match spare_* [$inst getName]]} {
                set spare_area [expr {$spare_area + $area}]
                incr spare_count
            }
        }
        if {!$cells} {
            error "no standard cells in the database"
        }

        # HOLD BUFFERS
        set share [expr {100.0 * $hold_area / $cell_area}]
        set kinds [lsort [dict keys $hold_masters]]
        set strays [lsearch -all -inline -not -regexp $kinds {^(BUF|HB|DLY|CKBUF)}]
        check_line [expr {$share < $hold_limit && ![llength $strays]}] [format \
            "hold buffers: %d instances named %s*, %.3f um2 of %.3f um2 of standard cells, %.2f%% (limit under %.0f%%) %s" \
            $hold_count $hold_prefix [expr {$hold_area / 1e6}] [expr {$cell_area / 1e6}] $share $hold_limit $kinds]
        # A tree without a single hold buffer points to a changed name prefix.
        if {!$hold_count} {
            if {$clock_buffers} {
                check_line 0 "no instance named ${hold_prefix}* in a database with $clock_buffers clock buffers"
            } else {
                check_note "no clock tree and no hold buffers yet"
            }
        }

        # SPARE CELLS
        set share [expr {100.0 * $spare_area / $cell_area}]
        check_line [expr {$share >= 1.0 && $share <= 2.0}] [format \
            "spare cells: %d instances named spare_*, %.3f um2, %.2f%% of standard cells (design target 1 to 2%%)" \
            $spare_count [expr {$spare_area / 1e6}] $share]

        # SLVT
        set share [expr {100.0 * $slvt / $cells}]
        check_line [expr {$share <= $slvt_limit}] [format "SLVT: %d of %d standard cells, %.2f%% (limit %.0f%%)" \
            $slvt $cells $share $slvt_limit]

        # STARTING UTILIZATION
        # Counted as in the floorplan: every flop as its scan flop, plus macros, over the core.
        set floorplan_path [check_setting FLOORPLAN ""]
        if {![file isfile $floorplan_path]} {
            check_line 0 "starting utilization: no floorplan database (set FLOORPLAN)"
        } else {
            set floorplan_db [odb::dbDatabase_create]
            odb::read_db $floorplan_db $floorplan_path
            set floorplan [[$floorplan_db getChip] getBlock]
            set used 0.0
            foreach inst [$floorplan getInsts] {
                set master [$inst getMaster]
                if {[physical_only $master]} {
                    continue
                }
                if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
                    set master [$floorplan_db findMaster SDFHx${drive}_ASAP7_75t_$vt]
                    if {$master eq "NULL"} {
                        error "no SDFHx${drive}_ASAP7_75t_$vt in the floorplan database"
                    }
                }
                set used [expr {$used + [master_area $master]}]
            }
            set core [$floorplan getCoreArea]
            set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
            check_line [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] [format \
                "starting utilization: %.2f%% of a %.3f x %.3f um core (target %.0f%% within %.1f)" $utilization \
                [expr {[$core dx] / double([$floorplan getDbUnitsPerMicron])}] \
                [expr {[$core dy] / double([$floorplan getDbUnitsPerMicron])}] $utilization_target $utilization_tolerance]
        }

        check_sessions [info script] {SS func TT func FF func}
    }
    check_finish check_targets
}

# CORNER SESSION
check_guarded check_targets {
    set corner $::env(CHECK_CORNER)
    set mode $::env(CHECK_MODE)
    check_load_corner $corner $mode

    # CLOCK SKEW
    if {$corner in {SS FF}} {
        foreach check {setup hold} {
            set delay [dict get {setup max hold min} $check]
            set started [clock milliseconds]

            # Uncertainty and report_clock_skew, read before the path ends
            # because a report frees the path ends found before it.
            set uncertainty [dict create]
            set reported [dict create]
            sta::redirect_string_begin
            report_clock_skew -$check -digits 3
            set skew_report [sta::redirect_string_end]
            foreach clock {clk apb_clk} {
                sta::redirect_string_begin
                report_checks -path_delay $delay -from [get_clocks $clock] -to [get_clocks $clock] -format full -digits 6
                set report [sta::redirect_string_end]
                set value 0.0
                regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty\n} $report -> value
                dict set uncertainty $clock [sta::time_ui_sta $value]
                if {[regexp "Clock $clock\\n.*?\\n\\s*(-?\[0-9.\]+) $check skew" $skew_report -> figure]} {
                    dict set reported $clock $figure
                }
            }

            # PATH ENDS
            # One path per endpoint, so group_path_count only has to exceed
            # the endpoints of the largest group.
            set group_limit 1000000
            set ends [find_timing_paths -path_delay $delay -group_path_count $group_limit -endpoint_path_count 1]
            set crossings 0
            set unclocked 0
            set ports 0
            set unread {}
            set worst [dict create]
            set pairs [dict create]
            set clock_pins [dict create]
            foreach end $ends {
                if {[$end is_unconstrained]} {
                    incr unclocked
                    continue
                }
                set launch_clock [get_property $end startpoint_clock]
                set capture_clock [get_property $end endpoint_clock]
                if {$launch_clock in {"" NULL} || $capture_clock in {"" NULL}} {
                    incr unclocked
                    continue
                }
                set clock [get_name $capture_clock]
                if {[get_name $launch_clock] ne $clock} {
                    incr crossings
                    continue
                }
                set start [get_property $end startpoint]
                if {[$end is_output_delay] || [$end is_path_delay] || [$start is_top_level_port]} {
                    incr ports
                    continue
                }
                set capture_pin [get_property $end endpoint_clock_pin]
                set name "[get_full_name $start] to [get_full_name [$end pin]]"
                if {![$end is_check] || [$end is_latch_check] || [$end is_data_check] || [$end is_gated_clock]
                    || $capture_pin in {"" NULL}} {
                    lappend unread "$name: not a register timing check"
                    continue
                }

                # Launch clock pin of the start register
                set inst [$start instance]
                if {![dict exists $clock_pins $inst]} {
                    set found {}
                    foreach pin [get_pins -of_objects $inst] {
                        if {[get_property $pin is_register_clock]} {
                            lappend found $pin
                        }
                    }
                    dict set clock_pins $inst $found
                }
                set launch_pin [dict get $clock_pins $inst]
                if {[llength $launch_pin] != 1} {
                    lappend unread "$name: [llength $launch_pin] register clock pins on the start register"
                    continue
                }
                set launch_path [sta::vertex_worst_arrival_path_rf [lindex [$launch_pin vertices] 0] rise $delay]
                if {$launch_path in {"" NULL}} {
                    lappend unread "$name: no $delay arrival at [get_full_name $launch_pin]"
                    continue
                }

                # The check credits its CRPR to the capture clock, added for
                # setup and taken off for hold. clk_skew is launch less capture
                # less the raw CRPR less the signed uncertainty, so the CRPR is
                # read from it and the required time of the check must then
                # come out again from the parts.
                set launch [$launch_path arrival]
                set capture [$end target_clk_delay]
                set margin [$end margin]
                set signed_uncertainty [dict get $uncertainty $clock]
                set crpr [expr {$launch - $capture - $signed_uncertainty - [$end clk_skew]}]
                if {$check eq "setup"} {
                    set credit $crpr
                    set required [expr {[$capture_clock period] + $capture + $signed_uncertainty + $credit - $margin}]
                } else {
                    set credit [expr {-$crpr}]
                    set required [expr {$capture + $signed_uncertainty + $credit + $margin}]
                }
                if {abs($required - [$end data_required_time]) > 1e-14} {
                    lappend unread [format "%s: required time %.3f ps from the parts, %.3f ps from the check" \
                        $name [expr {$required * 1e12}] [expr {[$end data_required_time] * 1e12}]]
                    continue
                }
                if {$crpr < -1e-14} {
                    lappend unread [format "%s: CRPR %.3f ps below zero" $name [expr {$crpr * 1e12}]]
                    continue
                }
                set skew [expr {$capture + $credit - $launch}]
                dict incr pairs $clock
                if {![dict exists $worst $clock] || abs($skew) > abs([lindex [dict get $worst $clock] 0])} {
                    dict set worst $clock [list $skew [get_full_name $launch_pin] [get_full_name $capture_pin] $launch $capture $crpr]
                }
            }
            set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
            set found [llength $ends]

            # RESULTS
            check_note [format "%s %s skew: %d path ends in %.1f s, %d crossings, %d unclocked or constant, %d from or to ports or under set_max_delay skipped" \
                $corner $check $found $seconds $crossings $unclocked $ports]
            check_line [expr {$found < $group_limit}] "$corner $check skew: $found path ends under the group_path_count of $group_limit"
            check_line [expr {![llength $unread]}] "$corner $check skew: [llength $unread] path ends whose clock figures cannot be read"
            foreach line [lrange $unread 0 9] {
                check_line 0 "$corner $check skew: $line"
            }
            foreach clock {clk apb_clk} {
                if {![dict exists $worst $clock]} {
                    check_line 0 "$corner $clock $check skew: no register pair timed on $clock"
                    continue
                }
                lassign [dict get $worst $clock] skew launch_pin capture_pin launch capture crpr
                check_line [expr {abs($skew) * 1e12 <= $skew_limit}] [format \
                    "%s %s %s skew %.2f ps over %d pairs, worst %s to %s (launch %.2f ps, capture %.2f ps, CRPR %.2f ps, limit %.0f ps)" \
                    $corner $clock $check [expr {$skew * 1e12}] [dict get $pairs $clock] $launch_pin $capture_pin \
                    [expr {$launch * 1e12}] [expr {$capture * 1e12}] [expr {$crpr * 1e12}] $skew_limit]
                if {[dict exists $reported $clock]} {
                    check_note "$corner $clock $check skew of report_clock_skew [dict get $reported $clock] ps, with the uncertainty and its own CRPR sign"
                } else {
                    check_note "$corner $clock $check skew: no figure in report_clock_skew"
                }
            }
        }
    }

    # OUTPUT CAPACITANCE
    set limits [liberty_cap_limits [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)]]
    set scene [sta::cmd_scene]
    set over {}
    set worst {0 "" 0 0}
    set drivers 0
    set unlimited {}
    foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set port [get_property $pin lib_pin_name]
        set bus [regsub {\[[0-9]+\]$} $port ""]
        if {[dict exists $limits $cell/$port]} {
            set limit [dict get $limits $cell/$port]
        } elseif {[dict exists $limits $cell/$bus]} {
            set limit [dict get $limits $cell/$bus]
        } else {
            lappend unlimited $cell/$port
            continue
        }
        set load [sta::Net_capacitance $net $scene max]
        set ratio [expr {100.0 * $load / $limit}]
        incr drivers
        if {$ratio > [lindex $worst 0]} {
            set worst [list $ratio [get_full_name $pin] $load $limit]
        }
        if {$ratio > $cap_share} {
            lappend over [list $ratio [get_full_name $pin] $load $limit]
        }
    }
    if {!$drivers} {
        error "no driver pin with a Liberty limit"
    }
    set unlimited [lsort -unique $unlimited]
    if {[llength $unlimited]} {
        check_note "$corner: no Liberty max_capacitance on [llength $unlimited] output pins: [lrange $unlimited 0 9]"
    }

    # OpenSTA's worst pin against its own limit shows that the units were read alike.
    sta::redirect_string_begin
    report_check_types -max_capacitance -verbose
    set report [sta::redirect_string_end]
    if {![regexp {Pin (\S+) \S+\s+max capacitance\s+([0-9.]+)} $report -> sta_pin sta_limit]} {
        error "no pin in report_check_types -max_capacitance"
    }
    set pin [get_pins $sta_pin]
    set mine [dict get $limits [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]]
    check_line [expr {abs($mine * 1e15 - $sta_limit) <= 0.01 * $sta_limit}] [format \
        "%s: Liberty limit of %s read as %.2f fF, OpenSTA uses %.2f fF" $corner $sta_pin [expr {$mine * 1e15}] $sta_limit]

    lassign $worst ratio name load limit
    check_line [expr {$ratio <= $cap_share}] [format \
        "%s: %d driver pins, %d above %.0f%% of their limit, worst %.1f%% at %s (%.2f of %.2f fF)" \
        $corner $drivers [llength $over] $cap_share $ratio $name [expr {$load * 1e15}] [expr {$limit * 1e15}]]
    foreach item [lrange [lsort -real -decreasing -index 0 $over] 1 $shown_max] {
        lassign $item ratio name load limit
        check_line 0 [format "%s: %s at %.1f%% (%.2f of %.2f fF)" $corner $name $ratio [expr {$load * 1e15}] [expr {$limit * 1e15}]]
    }
}
check_finish "check_targets $::env(CHECK_CORNER) $::env(CHECK_MODE)"
