source [file join [file dirname [info script]] check_common.tcl]

set check_script [info script]
set top credit_pacer
set tolerance_ps 1.0
set tolerance_share 0.01
set figure_kinds {setup hold late early insertion_early insertion_late}

# READINGS
# pair is how an OpenSTA top reads a corner: the late view for maximum delays
# and the early view for minimum ones. late and early read one file alone, as
# a tool with one Liberty for each corner would, and are held to the
# figures that file carries.
set readings {
    pair  {setup hold late early insertion_early insertion_late}
    late  {setup hold late insertion_early insertion_late}
    early {setup hold early insertion_early insertion_late}
}

proc model_work {} {
    file join [check_setting CHECK_WORK build/checks] model
}

proc model_files {corner reading} {
    set views $::env(VIEWS_DIR)
    dict get [list \
        pair  [list $views/${::top}_$corner.lib $views/${::top}_${corner}_early.lib] \
        late  [list $views/${::top}_$corner.lib] \
        early [list $views/${::top}_${corner}_early.lib]] $reading
}

# FIGURES
# Every figure counts from the clock's source edge and the input port's own
# arrival, at the SDC's port driver and load, in picoseconds.
set figures [dict create]

proc note_figure {side kind port clock edge transition seconds} {
    global figures
    set key [list $kind $port $clock $edge $transition]
    set value [expr {$seconds * 1e12}]
    if {[dict exists $figures $key]} {
        set kept [dict get $figures $key]
        if {($side eq "max" && $kept >= $value) || ($side eq "min" && $kept <= $value)} {
            return
        }
    }
    dict set figures $key $value
}

proc edge_word {mark} {
    switch -- $mark {
        ^ - rise { return rise }
        v - fall { return fall }
    }
    error "unknown transition $mark"
}

proc tag_clock {path} {
    if {![regexp {^\d+ \S+ [\^v](min|max) (\S+) ([\^v]) } [$path tag] -> side clock mark]} {
        return {}
    }
    list $clock [edge_word $mark]
}

proc port_pin_vertex {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [sta::get_port_pin [get_ports $name]]
    }
    lindex [$pin vertices] 0
}

# Worst arrival after the source edge of the clock that launched it.
proc worst_clocked_arrival {name transition side} {
    set path [sta::vertex_worst_arrival_path_rf [port_pin_vertex $name] $transition $side]
    if {$path eq "NULL"} {
        return {}
    }
    set found [tag_clock $path]
    if {![llength $found]} {
        error "$name: the worst $side arrival has no clock ([$path tag])"
    }
    lassign $found clock edge
    list $clock $edge [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
}

proc measure_outputs {} {
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach transition {rise fall} {
            foreach side {max min} kind {late early} {
                set found [worst_clocked_arrival $name $transition $side]
                if {[llength $found]} {
                    note_figure $side $kind $name {*}[lrange $found 0 1] $transition [lindex $found 2]
                }
            }
        }
    }
}

# A bound from set_max_delay ignores clock latency in func.sdc, so it counts
# without the capture clock. A top times it as a setup check on the model.
proc measure_inputs {ports} {
    foreach port $ports {
        set name [get_full_name $port]
        foreach transition {rise fall} {
            set ends [find_timing_paths -${transition}_from $port -path_delay min_max \
                          -group_path_count 1000000 -endpoint_path_count 1]
            foreach end $ends {
                if {[$end target_clk] eq "NULL" || ![expr {[$end is_check] || [$end is_gated_clock] || [$end is_path_delay]}]} {
                    check_note "$name to [get_full_name [$end pin]]: no clocked check, not a model arc"
                    continue
                }
                set data [$end path]
                set delay [expr {[$data arrival] - [[$data start_path] arrival]}]
                set edge [$end target_clk_edge]
                set clock [get_name [$edge clock]]
                set edge [edge_word [$edge transition]]
                if {[$end min_max] eq "max"} {
                    set latency [expr {[$end is_path_delay] ? 0.0 : [$end target_clk_delay]}]
                    note_figure max setup $name $clock $edge $transition [expr {$delay - $latency + [$end margin]}]
                } elseif {[$end is_path_delay]} {
                    error "$name: a minimum delay bound has no model arc"
                } else {
                    note_figure max hold $name $clock $edge $transition \
                        [expr {[$end target_clk_delay] - $delay + [$end margin]}]
                }
            }
        }
    }
}

proc write_figures {file header} {
    global figures
    set channel [open $file w]
    puts -nonewline $channel $header
    dict for {key value} $figures {
        puts $channel "figure [join $key { }] [format %.4f $value]"
    }
    puts $channel end
    close $channel
}

# Lines of a session's file: port, clock, driver, load, figure, arc, end.
proc read_session {file} {
    if {![file isfile $file]} {
        error "no results in $file"
    }
    set result [dict create ports {} clocks {} figures {} arcs {}]
    set ended 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {$ended} {
            error "$file: line after the end: $line"
        }
        set number {-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?}
        if {[regexp {^port (\S+) (input|output)$} $line -> name direction]} {
            dict lappend result ports [list $name $direction]
        } elseif {[regexp "^clock (\\S+) ($number) (\\S+)$" $line -> name period source]} {
            dict set result clocks $name [list $period $source]
        } elseif {[regexp {^driver (\S+) (\S+)$} $line -> cell pin]} {
            dict set result driver [list $cell $pin]
        } elseif {[regexp "^load ($number)$" $line -> load]} {
            dict set result load $load
        } elseif {[regexp "^figure (\\w+) (\\S+) (\\S+) (rise|fall) (rise|fall) ($number)$" $line -> kind port clock edge transition value]} {
            if {$kind ni $::figure_kinds} {
                error "$file: unknown figure $kind"
            }
            dict set result figures [list $kind $port $clock $edge $transition] $value
        } elseif {[regexp {^arc (\S+) (\w+) (\S+) (\S+) (rise|fall) (rise|fall)$} $line -> library role from to from_edge to_edge]} {
            dict lappend result arcs [list $library $role $from $to $from_edge $to_edge]
        } elseif {$line eq "end"} {
            set ended 1
        } else {
            error "$file: line not understood: $line"
        }
    }
    close $channel
    if {!$ended} {
        error "$file ends early"
    }
    return $result
}

# PARENT
proc run_session {tool side corner reading} {
    set work [model_work]
    set log [file join $work ${corner}_$reading.log]
    file delete [file join $work $corner.$reading]
    set ::env(MODEL_SIDE) $side
    set ::env(CHECK_CORNER) $corner
    set ::env(MODEL_READING) $reading
    set status [catch {exec {*}$tool $::check_script >& $log} message]
    set result ""
    set channel [open $log]
    while {[gets $channel line] >= 0} {
        if {[regexp {^(FAIL|note) } $line]} {
            puts $line
            if {[string match FAIL* $line]} {
                incr ::check_failures
            }
        } elseif {$line in {PASS FAIL}} {
            set result $line
        }
    }
    close $channel
    if {$result ne "PASS"} {
        check_line 0 "$corner $reading session failed, see $log"
        return 0
    }
    if {$status} {
        check_line 0 "$corner $reading session: $message"
        return 0
    }
    return 1
}

proc model_arc_key {arc clocks} {
    lassign $arc library role from to from_edge to_edge
    set early [string match *_early $library]
    set clock ""
    dict for {name item} $clocks {
        if {[lindex $item 1] in [list $from $to]} {
            set clock $name
        }
    }
    switch -- $role {
        setup - hold     { return [list $role $to $clock $from_edge $to_edge] }
        Reg_Clk_to_Q     { return [list [expr {$early ? "early" : "late"}] $to $clock $from_edge $to_edge] }
        clock_tree_min   { return [list insertion_early $to $clock $to_edge $to_edge] }
        clock_tree_max   { return [list insertion_late $to $clock $to_edge $to_edge] }
    }
    return [list $role $to $clock $from_edge $to_edge]
}

proc compare_reading {corner reading block model} {
    global tolerance_ps tolerance_share
    set kinds [dict get $::readings $reading]
    set expected [dict get $block figures]
    set measured [dict get $model figures]
    set worst 0.0
    set compared 0

    dict for {key value} $expected {
        if {[lindex $key 0] ni $kinds} {
            continue
        }
        set label "$corner $reading [join $key { }]"
        if {![dict exists $measured $key]} {
            check_line 0 [format "%s: block %.2f ps, model has no such arc" $label $value]
            continue
        }
        set got [dict get $measured $key]
        set off [expr {$got - $value}]
        set allowed [expr {max($tolerance_ps, $tolerance_share * abs($value))}]
        check_line [expr {abs($off) <= $allowed}] \
            [format "%s: model %.2f block %.2f ps, off %+.2f (allowed %.2f)" $label $got $value $off $allowed]
        set worst [expr {max($worst, abs($off))}]
        incr compared
    }
    dict for {key value} $measured {
        if {[lindex $key 0] in $kinds && ![dict exists $expected $key]} {
            check_line 0 [format "%s %s: model %.2f ps, the block has no such figure" $corner $reading [join $key { }] $value]
        }
    }

    # Every arc of each file must stand for a block figure, and every block
    # figure that the file carries must have an arc.
    set clocks [dict get $block clocks]
    set carried [dict create]
    foreach arc [dict get $model arcs] {
        set key [model_arc_key $arc $clocks]
        dict set carried [lindex $arc 0] $key 1
        if {![dict exists $expected $key]} {
            check_line 0 "$corner $reading: [lindex $arc 0] has an arc ([join $arc { }]) that the block does not have"
        }
    }
    foreach library [dict keys $carried] {
        set file_kinds [expr {[string match *_early $library] ? {setup hold early insertion_early insertion_late} : {setup hold late insertion_early insertion_late}}]
        dict for {key value} $expected {
            if {[lindex $key 0] in $file_kinds && ![dict exists $carried $library $key]} {
                check_line 0 "$corner $reading: $library has no arc for [join $key { }]"
            }
        }
    }
    if {![dict size $carried]} {
        check_line 0 "$corner $reading: no model arcs read"
    }
    check_line [expr {$compared > 0}] [format "%s %s: %d arcs compared, worst difference %.3f ps" $corner $reading $compared $worst]
}

if {![info exists ::env(MODEL_SIDE)]} {
    check_guarded check_model {
        check_database
        foreach name {VIEWS_DIR SPEF} {
            if {![info exists ::env($name)] || $::env($name) eq ""} {
                error "set $name"
            }
        }
        file mkdir [model_work]
        set openroad [list [info nameofexecutable] -exit -no_init -threads [check_setting CHECK_THREADS 4]]
        set sta [list [check_setting STA sta] -no_splash -exit]
        # A corner left out by CHECK_CORNERS is a failure, so that only a run
        # over all three can pass.
        set corners [check_setting CHECK_CORNERS "SS TT FF"]
        foreach corner {SS TT FF} {
            if {$corner ni $corners} {
                check_line 0 "$corner not checked, CHECK_CORNERS is $corners"
            }
        }

        foreach corner $corners {
            set missing 0
            foreach reading {late early} {
                set file [lindex [model_files $corner $reading] 0]
                if {![file isfile $file]} {
                    check_line 0 "$corner: no model $file"
                    set missing 1
                }
            }
            if {$missing || ![run_session $openroad block $corner block]} {
                continue
            }
            set block [read_session [file join [model_work] $corner.block]]
            dict for {key value} [dict get $block figures] {
                if {[string match insertion* [lindex $key 0]]} {
                    check_note [format "%s block %s: %.2f ps after the clock source" $corner [join $key { }] $value]
                }
            }
            dict for {reading kinds} $readings {
                if {[run_session $sta model $corner $reading]} {
                    compare_reading $corner $reading $block [read_session [file join [model_work] $corner.$reading]]
                }
            }
        }
    }
    check_finish check_model
}

# BLOCK SESSION
# The block as sign-off times it in func mode at one corner, with the SDC's
# port driver and load noted for the model sessions.
set corner $::env(CHECK_CORNER)
if {$::env(MODEL_SIDE) eq "block"} {
    check_guarded check_model {
        rename set_driving_cell sdc_set_driving_cell
        proc set_driving_cell {args} {
            set ::reference_driver [list [lindex $args [expr {[lsearch $args -lib_cell] + 1}]] \
                                        [lindex $args [expr {[lsearch $args -pin] + 1}]]]
            uplevel 1 sdc_set_driving_cell $args
        }
        rename set_load sdc_set_load
        proc set_load {args} {
            set ::reference_load [lindex $args end-1]
            uplevel 1 sdc_set_load $args
        }
        check_load_corner $corner func
        if {![info exists ::reference_driver] || ![info exists ::reference_load]} {
            error "the SDC sets no port driver or load"
        }
        sta::worst_slack_cmd max
        sta::worst_slack_cmd min

        measure_outputs
        foreach pin [all_registers -clock_pins] {
            set name [get_full_name $pin]
            foreach transition {rise fall} {
                foreach side {min max} kind {insertion_early insertion_late} {
                    set found [worst_clocked_arrival $name $transition $side]
                    if {[llength $found] && [lindex $found 1] eq $transition} {
                        lassign $found clock edge seconds
                        set source [get_full_name [lindex [[sta::find_clock $clock] sources] 0]]
                        note_figure $side $kind $source $clock $edge $transition $seconds
                    }
                }
            }
        }
        set data_inputs {}
        foreach port [all_inputs] {
            if {![sta::is_clock_src [sta::get_port_pin $port]]} {
                lappend data_inputs $port
            }
        }
        measure_inputs $data_inputs

        set header ""
        foreach port [all_inputs] {
            append header "port [get_full_name $port] input\n"
        }
        foreach port [all_outputs] {
            append header "port [get_full_name $port] output\n"
        }
        foreach clock [all_clocks] {
            append header "clock [get_name $clock] [get_property $clock period] [get_full_name [lindex [$clock sources] 0]]\n"
        }
        append header "driver $::reference_driver\nload $::reference_load\n"
        write_figures [file join [model_work] $corner.block] $header
        check_note "$corner block: [dict size $figures] figures"
    }
    check_finish "check_model $corner block"
}

# MODEL SESSION
# The models in a wrapper that drives every input, clocks too, with the SDC's
# port driver and loads every output with its load, as a top would.
check_guarded check_model {
    set reading $::env(MODEL_READING)
    set block [read_session [file join [model_work] $corner.block]]

    foreach lib $::env(LIBS_$corner) {
        read_liberty $lib
    }
    set files [model_files $corner $reading]
    if {$reading eq "pair"} {
        read_liberty -max [lindex $files 0]
        read_liberty -min [lindex $files 1]
    } else {
        read_liberty [lindex $files 0]
    }

    # WRAPPER
    set widths [dict create]
    foreach item [dict get $block ports] {
        lassign $item name direction
        if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
            dict lappend widths $base $bit
        } else {
            dict set widths $name {}
        }
        dict set directions [lindex [split $name {[}] 0] $direction
    }
    set verilog [file join [model_work] ${corner}_$reading.v]
    set channel [open $verilog w]
    puts $channel "module model_top ([join [dict keys $widths] {, }]);"
    foreach {base bits} $widths {
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        puts $channel "  [dict get $directions $base] $range$base;"
    }
    puts $channel "  $top u_model ([join [lmap base [dict keys $widths] {string cat . $base ( $base )}] {, }]);"
    puts $channel endmodule
    close $channel
    read_verilog $verilog
    link_design model_top

    dict for {name item} [dict get $block clocks] {
        create_clock -name $name -period [lindex $item 0] [get_ports [lindex $item 1]]
    }
    set_propagated_clock [all_clocks]
    set_driving_cell -lib_cell [lindex [dict get $block driver] 0] -pin [lindex [dict get $block driver] 1] [all_inputs]
    set_load [dict get $block load] [all_outputs]

    set data_inputs {}
    set input_clocks [dict create]
    dict for {key value} [dict get $block figures] {
        lassign $key kind port clock
        if {$kind in {setup hold}} {
            dict set input_clocks $port $clock 1
        }
    }
    dict for {port clocks} $input_clocks {
        foreach clock [dict keys $clocks] {
            set_input_delay 0 -clock $clock -add_delay [get_ports $port]
        }
        lappend data_inputs [get_ports $port]
    }
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min

    measure_outputs
    measure_inputs $data_inputs

    # The model's insertion is read as a top reports it, the clock's own
    # network to the pin included.
    set report [file join [model_work] ${corner}_$reading.latency]
    report_clock_latency -include_internal_latency -digits 4 > $report
    set channel [open $report]
    set clock ""
    set edge ""
    set found 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^Clock (\S+)$} $line -> clock]} {
        } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge sink]} {
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> early late]} {
            set source [get_full_name [lindex [[sta::find_clock $clock] sources] 0]]
            dict set figures [list insertion_early $source $clock $edge $edge] $early
            dict set figures [list insertion_late $source $clock $edge $edge] $late
            incr found
        }
    }
    close $channel
    if {$found != 2 * [llength [all_clocks]]} {
        error "$report: $found latencies for [llength [all_clocks]] clocks"
    }

    # ARCS
    set arcs ""
    foreach cell [get_lib_cells */$top] {
        set library [[$cell liberty_library] name]
        foreach arc_set [$cell timing_arc_sets] {
            set role [string map {" " _} [$arc_set role]]
            switch -- $role {
                min_clock_tree_path { set role clock_tree_min }
                max_clock_tree_path { set role clock_tree_max }
            }
            set from [expr {[$arc_set from] eq "NULL" ? "-" : [[$arc_set from] name]}]
            set to [[$arc_set to] name]
            foreach arc [$arc_set timing_arcs] {
                append arcs "arc $library $role $from $to [$arc from_edge_name] [$arc to_edge_name]\n"
            }
        }
    }
    write_figures [file join [model_work] $corner.$reading] $arcs
    check_note "$corner $reading: [llength [get_lib_cells */$top]] model cells, [dict size $figures] figures"
}
check_finish "check_model $corner $reading"
