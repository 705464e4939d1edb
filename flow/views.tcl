set top $::env(TOP)
set views $::env(VIEWS_DIR)
set corner $::env(SIGNOFF_CORNER)
set view $::env(VIEW)

# PORT FIGURES
# Figures are in picoseconds. Inputs count from the port's own arrival, and
# outputs and clock sinks from the clock's source edge, so the SDC's input
# delays drop out and the port drivers stay in.
set figures [dict create]

proc keep_figure {side kind port clock edge transition seconds} {
    global figures
    set key [list $kind $port $clock $edge $transition]
    set value [expr {$seconds * 1e12}]
    if {[dict exists $figures $key]} {
        set old [dict get $figures $key]
        set value [expr {$side eq "max" ? max($old, $value) : min($old, $value)}]
    }
    dict set figures $key $value
}

proc transition_name {mark} {
    dict get {^ rise v fall rise rise fall fall} $mark
}

proc pin_vertex {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [sta::get_port_pin [get_ports $name]]
    }
    return [lindex [$pin vertices] 0]
}

# A path tag reads "index scene ^max clk ^ ...", and unclocked paths have no
# clock edge there.
proc path_clock {path} {
    if {[regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock mark]} {
        return [list $clock [transition_name $mark]]
    }
    return {}
}

proc edge_time {clock edge} {
    [sta::find_clock $clock] time $edge
}

proc input_checks {port} {
    set name [get_full_name $port]
    foreach transition {rise fall} {
        foreach end [find_timing_paths -${transition}_from $port -path_delay min_max \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            if {[$end target_clk] eq "NULL" || [$end is_output_delay] || [$end is_unconstrained]} {
                puts "views: $name to [get_full_name [$end pin]] has no clocked check, left out"
                continue
            }
            set data [$end path]
            set delay [expr {[$data arrival] - [[$data start_path] arrival]}]
            set edge [$end target_clk_edge]
            set clock [get_name [$edge clock]]
            set edge [transition_name [$edge transition]]
            set side [$end min_max]
            if {$side eq "max"} {
                # Every set_max_delay of the SDC ignores clock latency, so such a
                # bound counts without the capture clock.
                set value [expr {$delay + [$end margin]}]
                if {![$end is_path_delay]} {
                    set value [expr {$value - [$end target_clk_delay]}]
                }
                keep_figure max setup $name $clock $edge $transition $value
            } elseif {[$end is_path_delay]} {
                error "views: $name has a minimum delay bound, which a model cannot carry"
            } else {
                set value [expr {[$end target_clk_delay] - $delay + [$end margin]}]
                keep_figure max hold $name $clock $edge $transition $value
            }
        }
    }
}

proc find_arrivals {} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
}

# Arrivals at a pin after its clock's source edge, from every clocked path.
proc clocked_arrivals {name late early {only_clock 0}} {
    set vertex [pin_vertex $name]
    foreach transition {rise fall} {
        foreach side {max min} kind [list $late $early] {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set is_clock [string match "*(clock *" [$path tag]]
                if {$is_clock != $only_clock} {
                    continue
                }
                set found [path_clock $path]
                if {![llength $found]} {
                    continue
                }
                lassign $found clock edge
                if {$only_clock && $edge ne $transition} {
                    continue
                }
                set value [expr {[$path arrival] - [edge_time $clock $edge]}]
                set port [expr {$only_clock ? [get_full_name [lindex [[sta::find_clock $clock] sources] 0]] : $name}]
                keep_figure $side $kind $port $clock $edge $transition $value
            }
            $paths finish
        }
    }
}

# Delay from a port to a pin, from the paths that start at the port.
proc port_delay {port name} {
    set vertex [pin_vertex $name]
    foreach transition {rise fall} {
        foreach side {max min} kind {drive_late drive_early} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set start [$path start_path]
                if {[get_full_name [$start pin]] eq $port} {
                    keep_figure $side $kind $port - - $transition [expr {[$path arrival] - [$start arrival]}]
                }
            }
            $paths finish
        }
    }
}

proc write_figures {file header} {
    global figures
    set channel [open $file w]
    puts -nonewline $channel $header
    dict for {key value} $figures {
        puts $channel [format "%s %.4f" [join $key " "] $value]
    }
    close $channel
}

# REFERENCE TOP
# This session runs in OpenSTA on the plain model, in a wrapper that drives
# every input with the SDC's port driver and loads every output, as a top
# would. It gives the driver delay into each model pin and the plain
# clock-to-output at the SDC's load, from which flow/derate_model.py sets
# each arc.
if {$view eq "reference"} {
    set block_figures {}
    set ports {}
    set clocks {}
    set channel [open $views/${top}_$corner.block]
    while {[gets $channel line] >= 0} {
        switch [lindex $line 0] {
            port      { lappend ports [lrange $line 1 2] }
            clock     { lappend clocks [lrange $line 1 3] }
            driver    { set driver [lrange $line 1 2] }
            load      { set load [lindex $line 1] }
            setup -
            hold      { dict set block_figures [lindex $line 1] 1 }
        }
    }
    close $channel

    foreach lib $::env(LIBS_$corner) {
        read_liberty $lib
    }
    read_liberty $views/${top}_$corner.plain.lib

    # WRAPPER
    set buses {}
    foreach item $ports {
        lassign $item name direction
        if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
            dict set directions $base $direction
        } else {
            dict set buses $name {}
            dict set directions $name $direction
        }
    }
    set verilog $views/${top}_$corner.reference.v
    set channel [open $verilog w]
    puts $channel "module ${top}_reference ([join [dict keys $buses] {, }]);"
    set connections {}
    dict for {base bits} $buses {
        set range ""
        if {[llength $bits]} {
            set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
        }
        puts $channel "  [dict get $directions $base] $range$base;"
        lappend connections ".$base\($base\)"
    }
    puts $channel "  $top u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $verilog
    link_design ${top}_reference

    foreach item $clocks {
        lassign $item name period source
        create_clock -name $name -period $period [get_ports $source]
    }
    set_propagated_clock [all_clocks]
    set_driving_cell -lib_cell [lindex $driver 0] -pin [lindex $driver 1] [all_inputs]
    set_load $load [all_outputs]
    set data_inputs [get_ports [dict keys $block_figures]]
    set_input_delay 0 $data_inputs

    # FIGURES
    find_arrivals
    foreach port $data_inputs {
        set name [get_full_name $port]
        port_delay $name u_block/$name
    }
    foreach item $clocks {
        set source [lindex $item 2]
        port_delay $source u_block/$source
    }
    foreach port [all_outputs] {
        clocked_arrivals [get_full_name $port] late early
    }
    write_figures $views/${top}_$corner.reference "reference $driver $load\n"
    exit
}

# LIBERTY
# A model session loads its own corner alone. With several corners loaded,
# write_timing_model gives every view the slowest clock-to-output.
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

read_db $::env(IN)
if {$view ne "model"} {
    read_spef $::env(SPEF)
}

# CONSTRAINTS
# The port driver and load are noted as the SDC sets them, since the
# reference top must use the same ones.
if {$view eq "model"} {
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
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# A load set after the parasitics is timed wrongly until they are read again,
# so the model session reads them after the SDC.
if {$view eq "model"} {
    read_spef $::env(SPEF)
}

# TIMING MODEL
# write_timing_model sets every set_timing_derate aside and writes one
# clock-to-output for each output. The model is written plain here, the
# block's own derated figures are measured with the sign-off set-up, and
# flow/derate_model.py sets every arc to them.
if {$view eq "model"} {
    if {![info exists ::reference_driver] || ![info exists ::reference_load]} {
        error "views: $::env(SDC_FUNC) sets no port driver or load"
    }

    # Outputs come first, before any search filtered from an input.
    set header ""
    find_arrivals
    foreach port [all_outputs] {
        clocked_arrivals [get_full_name $port] late early
    }
    foreach pin [all_registers -clock_pins] {
        clocked_arrivals [get_full_name $pin] insertion_late insertion_early 1
    }
    foreach port [all_inputs] {
        if {![sta::is_clock_src [sta::get_port_pin $port]]} {
            input_checks $port
        }
    }

    foreach port [concat [all_inputs] [all_outputs]] {
        append header "port [get_full_name $port] [expr {[get_property $port direction] eq "input" ? "input" : "output"}]\n"
    }
    foreach clock [all_clocks] {
        set source [get_full_name [lindex [$clock sources] 0]]
        append header [format "clock %s %s %s\n" [get_name $clock] [get_property $clock period] $source]
    }
    append header "driver $::reference_driver\nload $::reference_load\n"
    write_figures $views/${top}_$corner.block $header

    write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.plain.lib
    exit
}

# LAYOUT AND SDC
# func.sdc can't be read without longlife.tcl beside it and the sign-off
# procedures, so the SDC handed over is the tool's, with every value resolved.
# It is written at the flow's corner, so its derates are those of that role.
write_sdc -no_timestamp $views/$top.sdc

# Every layer the block uses is closed over its whole area. Signal routing
# fills M2 to M7 and the grid takes M8 and M9, so no track is free above it.
write_abstract_lef -bloat_occupied_layers $views/$top.lef
set channel [open $views/$top.lef]
set lef [read $channel]
close $channel
set channel [open $views/$top.lef w]
puts -nonewline $channel "# Written by make views (flow/views.tcl) from the routed block.\n$lef"
close $channel

# NETLIST
# A net named after a port that it does not reach is written as that port,
# which shorts the two in the netlist, so such a database is refused.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        error "views: net [$net getName] carries the name of a port it does not reach"
    }
}
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $views/$top.v
