source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
set stage [file rootname [file tail $::env(OUT)]]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set fence_layers {M2 M3 M4 M5}

# Trunks that fail the trunk check on a database, with the figures of their
# stray segments
proc failing_trunks {database} {
    set table [file rootname $::env(OUT)]_failing.tsv
    file delete $table
    set check [file join [file dirname [info script]] .. scripts check_clock_trunks.py]
    catch {exec openroad -python -exit $check --failing $table $database 2>@1} output
    if {![regexp -line {^(\d+) failed$} $output -> failed] || ![file exists $table]} {
        error "trunk check did not run on $database:\n$output"
    }
    set channel [open $table]
    set rows [lrange [split [string trim [read $channel]] \n] 1 end]
    close $channel
    file delete $table
    set nets [dict create]
    foreach row $rows {
        lassign [split $row \t] name clock segments length longest layers
        dict set nets $name [list $segments $length $longest $layers]
    }
    if {$failed != [dict size $nets]} {
        error "trunk check on $database: $failed failures, but [dict size $nets] failing trunk nets\n$output"
    }
    return $nets
}

# Markers of a router check report, one text each
proc drc_markers {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    return [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end]
}

# Wire on M2 to M5, pin access included, in um
proc low_wire_length {net} {
    set length 0
    foreach piece [wire_pieces $net] {
        lassign $piece kind layer x0 y0 x1 y1
        if {$kind eq "wire" && [$layer getName] in $::fence_layers} {
            incr length [expr {max($x1 - $x0, $y1 - $y0)}]
        }
    }
    return [format %.2f [expr {double($length) / $::dbu}]]
}

# Shapes on M2 to M5 of every net but one, wires and via pads, by layer
proc low_shapes {skip} {
    set shapes [dict create]
    foreach layer $::fence_layers {
        dict set shapes $layer {}
    }
    foreach net [[ord::get_db_block] getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    set layer [[$box getTechLayer] getName]
                    if {$layer in $::fence_layers} {
                        dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                foreach cut [$via getBoxes] {
                    set layer [[$cut getTechLayer] getName]
                    if {$layer in $::fence_layers} {
                        dict lappend shapes $layer [list [expr {$x + [$cut xMin]}] [expr {$y + [$cut yMin]}] \
                            [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}]]
                    }
                }
            }
        }
        if {[$net getWire] eq "NULL" || [$net getName] eq $skip} {
            continue
        }
        foreach piece [wire_pieces $net] {
            if {[lindex $piece 0] eq "wire"} {
                lassign $piece kind layer x0 y0 x1 y1
                if {[$layer getName] in $::fence_layers} {
                    dict lappend shapes [$layer getName] [list $x0 $y0 $x1 $y1]
                }
                continue
            }
            lassign $piece kind via x y
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] in $::fence_layers} {
                    dict lappend shapes [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
        }
    }
    return $shapes
}

# Routed wires of every net but one, to find the nets the route touched
proc wire_record {skip} {
    set record [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL" && [$net getName] ne $skip} {
            dict set record [$net getName] [lsort [lmap piece [wire_pieces $net] {
                lreplace $piece 1 1 [[lindex $piece 1] getName]
            }]]
        }
    }
    return $record
}

# A box less its holes, in strips across the preferred direction
proc cut_out {box holes horizontal} {
    if {!$horizontal} {
        lassign $box x0 y0 x1 y1
        set box [list $y0 $x0 $y1 $x1]
        set holes [lmap hole $holes {
            lassign $hole x0 y0 x1 y1
            list $y0 $x0 $y1 $x1
        }]
    }
    lassign $box x0 y0 x1 y1
    set clipped {}
    set ys [list $y0 $y1]
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        set hx0 [expr {max($hx0, $x0)}]
        set hy0 [expr {max($hy0, $y0)}]
        set hx1 [expr {min($hx1, $x1)}]
        set hy1 [expr {min($hy1, $y1)}]
        if {$hx0 < $hx1 && $hy0 < $hy1} {
            lappend clipped [list $hx0 $hy0 $hx1 $hy1]
            lappend ys $hy0 $hy1
        }
    }
    set ys [lsort -integer -unique $ys]
    set pieces {}
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set low [lindex $ys $j]
        set high [lindex $ys [expr {$j + 1}]]
        set spans {}
        foreach hole $clipped {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hy0 <= $low && $high <= $hy1} {
                lappend spans [list $hx0 $hx1]
            }
        }
        set x $x0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span start end
            if {$start > $x} {
                lappend pieces [list $x $low $start $high]
            }
            set x [expr {max($x, $end)}]
        }
        if {$x < $x1} {
            lappend pieces [list $x $low $x1 $high]
        }
    }
    if {!$horizontal} {
        set pieces [lmap piece $pieces {
            lassign $piece x0 y0 x1 y1
            list $y0 $x0 $y1 $x1
        }]
    }
    return $pieces
}

# Ranges less other ranges, as disjoint sorted ranges
proc subtract_ranges {ranges cuts} {
    set merged {}
    foreach range [lsort -integer -index 0 $ranges] {
        lassign $range low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
        } else {
            lappend merged $range
        }
    }
    set result {}
    foreach range $merged {
        set pieces [list $range]
        foreach cut $cuts {
            lassign $cut cut_low cut_high
            set next {}
            foreach piece $pieces {
                lassign $piece low high
                if {$cut_high <= $low || $cut_low >= $high} {
                    lappend next $piece
                    continue
                }
                if {$cut_low > $low} {
                    lappend next [list $low $cut_low]
                }
                if {$cut_high < $high} {
                    lappend next [list $cut_high $high]
                }
            }
            set pieces $next
        }
        lappend result {*}$pieces
    }
    return $result
}

# Plugs of one wire width on the tracks that a fence leaves open inside its
# holes, one layer. A plug keeps the spacing of a narrow wire to the other
# nets' shapes and its own spacing from the fence at each end, so that it
# stays a narrow shape of its own.
proc track_plugs {layer_name span shapes windows room wide_spacing} {
    set block [ord::get_db_block]
    set layer [$::tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer]
    set tracks [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
    set half [expr {[$layer getWidth] / 2}]
    set spacing [$layer getSpacing]

    # Boxes as across and along ranges
    set across [expr {$horizontal ? {1 3} : {0 2}}]
    set along [expr {$horizontal ? {0 2} : {1 3}}]
    lassign [lmap index [concat $across $along] {lindex $span $index}] span_a0 span_a1 span_b0 span_b1

    set open [dict create]
    set keepout [dict create]
    foreach shape $shapes {
        lassign [lmap index [concat $across $along] {lindex $shape $index}] a0 a1 b0 b1
        if {$a1 + $room < $span_a0 || $a0 - $room > $span_a1 || $b1 + $room < $span_b0 || $b0 - $room > $span_b1} {
            continue
        }
        set clear [expr {$a1 - $a0 > 2 * $half ? $wide_spacing : $spacing}]
        set first [expr {max(0, [lsearch -integer -sorted -bisect $tracks [expr {$a0 - $room - $half}]])}]
        for {set index $first} {$index < [llength $tracks]} {incr index} {
            set track [lindex $tracks $index]
            if {$track - $half >= $a1 + $room} {
                break
            }
            if {$track - $half >= $a0 - $room && $track + $half <= $a1 + $room} {
                dict lappend open $track [list [expr {$b0 - $room}] [expr {$b1 + $room}]]
            }
            if {$track + $half > $a0 - $clear && $track - $half < $a1 + $clear} {
                dict lappend keepout $track [list [expr {$b0 - $room}] [expr {$b1 + $room}]]
            }
        }
    }
    foreach window $windows {
        lassign [lmap index [concat $across $along] {lindex $window $index}] a0 a1 b0 b1
        foreach track $tracks {
            if {$track + $half > $a0 && $track - $half < $a1} {
                dict lappend keepout $track [list $b0 $b1]
            }
        }
    }

    set plugs {}
    dict for {track ranges} $open {
        if {$track - $half < $span_a0 || $track + $half > $span_a1} {
            continue
        }
        set ranges [lmap range $ranges {
            lassign $range low high
            list [expr {max($low, $span_b0)}] [expr {min($high, $span_b1)}]
        }]
        set cuts [expr {[dict exists $keepout $track] ? [dict get $keepout $track] : {}}]
        foreach piece [subtract_ranges $ranges $cuts] {
            lassign $piece low high
            set low [expr {$low + $spacing}]
            set high [expr {$high - $spacing}]
            if {$high - $low < 2 * $half} {
                continue
            }
            set box [expr {$horizontal ? [list $low [expr {$track - $half}] $high [expr {$track + $half}]] \
                                       : [list [expr {$track - $half}] $low [expr {$track + $half}] $high]}]
            lappend plugs [odb::dbObstruction_create $block $layer {*}$box]
        }
    }
    return $plugs
}

# FAILING TRUNKS
# This session finds the failing trunks and runs one session for each of
# them, one after the other, and a last one to check the result. Each
# waits for the one before to end, so that only one router is in memory.
if {![info exists ::env(TRUNK_REPAIR_STEP)]} {
    set failing [failing_trunks $::env(IN)]
    puts "failing trunk nets: [dict size $failing] [dict keys $failing]"
    if {![dict size $failing]} {
        close [open $reports/${stage}_added_drc.rpt w]
        write_db $::env(OUT)
        write_def [file rootname $::env(OUT)].def
        exit
    }

    set before {}
    dict for {name figures} $failing {
        lassign $figures segments length longest layers
        set low [low_wire_length [$block findNet $name]]
        puts "$name before: $length um off M6/M7 beyond pin access in $segments segments on $layers, $low um on M2 to M5 in all"
        lappend before $name $length $low
    }

    # The router's check finds a few hundred markers, each on one net, on a
    # database its own route left clean, so only markers that the repair
    # adds are counted against it. The check holds over 20 GB until its
    # session ends, so it runs in a session of its own.
    set database [file rootname $::env(OUT)]_0.odb
    write_db $database
    file copy -force $database [file rootname $::env(OUT)]_input.odb
    set ::env(TRUNK_REPAIR_STEP) input
    run_session [file rootname $::env(OUT)]_input.odb "router check on the input"

    set times {}
    set step 0
    foreach name [dict keys $failing] {
        set start [clock seconds]
        set ::env(TRUNK_REPAIR_STEP) [list route $name]
        set ::env(TRUNK_REPAIR_DB) [file rootname $::env(OUT)]_[incr step].odb
        run_session $database "trunk repair of $name"
        set database $::env(TRUNK_REPAIR_DB)
        lappend times $name [expr {[clock seconds] - $start}]
    }
    set ::env(TRUNK_REPAIR_STEP) check
    set ::env(TRUNK_REPAIR_BEFORE) $before
    set ::env(TRUNK_REPAIR_TIMES) $times
    run_session $database "trunk repair check"
    exit
}

if {$::env(TRUNK_REPAIR_STEP) eq "input"} {
    drt::check_drc -output_file $reports/${stage}_input_drc.rpt
    puts "DRC markers on the input: [llength [drc_markers $reports/${stage}_input_drc.rpt]]"
    exit
}

# ONE TRUNK
if {[lindex $::env(TRUNK_REPAIR_STEP) 0] eq "route"} {
    set start [clock milliseconds]
    set name [lindex $::env(TRUNK_REPAIR_STEP) 1]
    set net [$block findNet $name]
    set others_before [wire_record $name]
    set shapes [low_shapes $name]
    odb::dbWire_destroy [$net getWire]

    # SPAN FENCE
    # M2 to M5 are blocked over the pins' bounding box and 1 um beyond it,
    # so that a detour around the fence costs more than the via stacks, with
    # a window at each access point of the trunk. An obstruction over another
    # net's wire is a violation that the router mends by rerouting that net,
    # so every wire and via pad of the other nets is cut out of the fence
    # with room for its spacing to the fence (0.04 um on M2 and M3, and
    # 0.08 um on M4 and M5 for the 0.072 um rule against wide metal). That
    # room also opens the next track beside the wire, and in runs r22 and
    # r25 the two trunks that still failed ran on such tracks. With
    # TRUNK_PLUGS set, plugs close them (run r29).
    set margin [expr {round(1.0 * $dbu)}]
    set span {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend span [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set span [list \
        [expr {[tcl::mathfunc::min {*}[lmap box $span {lindex $box 0}]] - $margin}] \
        [expr {[tcl::mathfunc::min {*}[lmap box $span {lindex $box 1}]] - $margin}] \
        [expr {[tcl::mathfunc::max {*}[lmap box $span {lindex $box 2}]] + $margin}] \
        [expr {[tcl::mathfunc::max {*}[lmap box $span {lindex $box 3}]] + $margin}]]
    set windows [trunk_windows $net]
    set fence {}
    foreach layer_name $fence_layers {
        set layer [$tech findLayer $layer_name]
        set room [expr {round(($layer_name in {M2 M3} ? 0.04 : 0.08) * $dbu)}]
        set holes $windows
        foreach shape [dict get $shapes $layer_name] {
            lassign $shape x0 y0 x1 y1
            lappend holes [list [expr {$x0 - $room}] [expr {$y0 - $room}] [expr {$x1 + $room}] [expr {$y1 + $room}]]
        }
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        foreach piece [cut_out $span $holes $horizontal] {
            lappend fence [odb::dbObstruction_create $block $layer {*}$piece]
        }

        # TRACK PLUGS
        # On M4 and M5 a fence piece is wide metal, so a wire beside a plug
        # needs only the narrow spacing while the room round it keeps the
        # 0.072 um rule against the fence.
        if {$::env(TRUNK_PLUGS)} {
            set wide_spacing [expr {$layer_name in {M4 M5} ? round(0.072 * $dbu) : [$layer getSpacing]}]
            set plugs [track_plugs $layer_name $span [dict get $shapes $layer_name] $windows $room $wide_spacing]
            puts "$name: [llength $plugs] plugs on $layer_name"
            lappend fence {*}$plugs
        }
    }
    puts "$name: fence of [llength $fence] obstructions on M2 to M5 over ([join [lmap value $span {expr {double($value) / $dbu}}] {, }]) um, [llength $windows] windows"

    # ROUTE
    # The route stops after its first rip-up round. The markers it leaves,
    # about a hundred, lie between the fence and other nets' wires, none on
    # the trunk. Later rounds took minutes each without clearing any, and
    # the markers go with the fence.
    detailed_route -no_pin_access -droute_end_iter 1 -output_drc $reports/${stage}_${name}_drc.rpt -verbose 1
    foreach obstruction $fence {
        odb::dbObstruction_destroy $obstruction
    }

    set others_after [wire_record $name]
    set changed {}
    dict for {other pieces} $others_before {
        if {![dict exists $others_after $other] || [dict get $others_after $other] ne $pieces} {
            lappend changed $other
        }
    }
    set seconds [expr {([clock milliseconds] - $start) / 1000}]
    puts "$name: fence and route in $seconds s, other nets with changed wires: [llength $changed] $changed"
    write_db $::env(TRUNK_REPAIR_DB)
    exit
}

# RESULT
# The router checks the whole block in a session of its own, because a
# router that has routed keeps the fence it read.
set drc_report $reports/${stage}_drc.rpt
drt::check_drc -output_file $drc_report
set markers [drc_markers $drc_report]
set known [dict create]
foreach marker [drc_markers $reports/${stage}_input_drc.rpt] {
    dict set known $marker 1
}
set added {}
foreach marker $markers {
    if {![dict exists $known $marker]} {
        lappend added $marker
    }
}
# A route can leave a marker between two nets whose paths it did not move
# (run r24: an end-of-line spacing on M4 between _30265_ and net43563 inside
# clknet_clk_tap_13's fence). The router writes every net of its region
# back and can add a patch to one, which the wire record does not hold (run
# r29: _09319_ took a new M3 patch and met net38609's end of line). The
# markers that the repair added go to a report of their own, and the final
# stage routes their signal nets again.
puts "DRC markers after trunk repair: [llength $markers], not on the input: [llength $added]"
set channel [open $reports/${stage}_added_drc.rpt w]
foreach marker $added {
    puts "new marker: [string map {\n { } \t {}} [string trim $marker]]"
    puts -nonewline $channel "violation type:$marker"
}
close $channel

set failing [failing_trunks $::env(IN)]
puts "failing trunk nets after repair: [dict size $failing] [dict keys $failing]"
set times $::env(TRUNK_REPAIR_TIMES)
puts [format "%-20s %14s %14s %14s %14s %10s" net "off before um" "off after um" "M2-M5 before" "M2-M5 after" "session s"]
foreach {name length low} $::env(TRUNK_REPAIR_BEFORE) {
    set after [expr {[dict exists $failing $name] ? [lindex [dict get $failing $name] 1] : "0.000"}]
    puts [format "%-20s %14s %14s %14s %14s %10s" $name $length $after $low \
        [low_wire_length [$block findNet $name]] [dict get $times $name]]
}

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
