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
    # report_clock_skew adds the clock uncertainty of the SDC, which is margin
    # and not skew, so it is taken out again before the limit is applied.
    if {$corner in {SS FF}} {
        foreach check {setup hold} {
            sta::redirect_string_begin
            report_clock_skew -$check -digits 2
            set report [sta::redirect_string_end]
            foreach clock {clk apb_clk} {
                if {![regexp "Clock $clock\\n(.*?)\\n\\s*(-?\[0-9.\]+) $check skew" $report -> body reported]} {
                    check_line 0 "$corner $check skew of $clock not found in report_clock_skew"
                    continue
                }
                if {![regexp {(-?[0-9.]+) clock uncertainty} $body -> uncertainty]} {
                    set uncertainty 0.0
                }
                set skew [expr {abs($reported - $uncertainty)}]
                check_line [expr {$skew <= $skew_limit}] [format \
                    "%s %s %s skew %.2f ps (report_clock_skew %.2f ps less %.2f ps uncertainty, limit %.0f ps)" \
                    $corner $clock $check $skew $reported $uncertainty $skew_limit]
                if {![regexp {(-?[0-9.]+) source latency (\S+)} $body -> source_latency source]
                    || ![regexp {(-?[0-9.]+) target latency (\S+)} $body -> target_latency target]} {
                    check_line 0 "$corner $check skew of $clock: no source or target latency in report_clock_skew"
                    continue
                }
                check_note "$corner $clock $check skew is between $source and $target"

                # For hold, report_clock_skew takes the reconvergence credit off
                # the skew's magnitude the wrong way: it adds the CRPR where the
                # hold check of the same pair subtracts it. The pair is timed
                # again with the credit as the hold check gives it.
                if {$check eq "hold" && [regexp {(-?[0-9.]+) CRPR} $body -> crpr]} {
                    set credited [expr {abs($source_latency + $target_latency + abs($crpr))}]
                    check_line [expr {$credited <= $skew_limit}] [format \
                        "%s %s hold skew of that pair %.2f ps, with its CRPR of %.2f ps credited as the hold check does (limit %.0f ps)" \
                        $corner $clock $credited [expr {abs($crpr)}] $skew_limit]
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
