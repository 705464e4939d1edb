source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

set trunks [clock_nets {clk apb_clk} trunk]
set leaves [clock_nets {clk apb_clk} leaf]

# The trunk wires are routed in a second session, which takes this script
# again on the database the first one leaves, and stray trunks in a third.
if {![info exists ::env(TRUNK_FENCE_DB)]} {
    file delete -force $reports/5_1_trunks_stray_drc.rpt

    # CLEAR OF THE M5 STRIPES
    # A trunk pin under or beside an M5 supply stripe gets a via stack whose
    # M5 pad breaks the stripe's 0.072 um spacing, and the routing stage then
    # reroutes the trunk off its layers to mend it. Each cell with such a pin
    # is moved along its row until every trunk pin keeps the clearance from
    # the stripes, and is locked while its neighbours are legalized.
    set dbu [$block getDbUnitsPerMicron]
    set clearance [expr {round(0.15 * $dbu)}]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set stripes {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                    lappend stripes [list [expr {[$box xMin] - $clearance}] [$box yMin] \
                        [expr {[$box xMax] + $clearance}] [$box yMax]]
                }
            }
        }
    }
    proc stripe_overlap {stripes x0 y0 x1 y1} {
        foreach stripe $stripes {
            lassign $stripe sx0 sy0 sx1 sy1
            if {$x0 < $sx1 && $sx0 < $x1 && $y0 < $sy1 && $sy0 < $y1} {
                return $stripe
            }
        }
        return {}
    }
    proc pin_overlap {stripes pins dx} {
        foreach pin $pins {
            lassign $pin x0 y0 x1 y1
            set hit [stripe_overlap $stripes [expr {$x0 + $dx}] $y0 [expr {$x1 + $dx}] $y1]
            if {[llength $hit]} {
                return $hit
            }
        }
        return {}
    }

    set trunk_pins [dict create]
    foreach name $trunks {
        foreach iterm [[$block findNet $name] getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set box [$iterm getBBox]
            dict lappend trunk_pins [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Fixed cells and the trunk cells, which stay locked, are obstacles
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {([$inst isFixed] && ![[$inst getMaster] isBlock]) || [dict exists $trunk_pins [$inst getName]]} {
            set box [$inst getBBox]
            dict set taken [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set row_boxes [lmap row [$block getRows] {
        set box [$row getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    proc free_at {taken row_boxes self x0 y0 x1 y1} {
        set in_row 0
        foreach row $row_boxes {
            lassign $row rx0 ry0 rx1 ry1
            if {$ry0 <= $y0 && $y1 <= $ry1 && $rx0 <= $x0 && $x1 <= $rx1} {
                set in_row 1
                break
            }
        }
        if {!$in_row} {
            return 0
        }
        dict for {name box} $taken {
            lassign $box bx0 by0 bx1 by1
            if {$name ne $self && $x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
                return 0
            }
        }
        return 1
    }

    set moved {}
    set stuck {}
    dict for {name pins} $trunk_pins {
        if {![llength [pin_overlap $stripes $pins 0]]} {
            continue
        }
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set found {}
        for {set step 1} {$step <= 100} {incr step} {
            set dx [expr {($step % 2 ? ($step + 1) / 2 : -$step / 2) * $site_width}]
            if {[llength [pin_overlap $stripes $pins $dx]]} {
                continue
            }
            if {[free_at $taken $row_boxes $name [expr {[$box xMin] + $dx}] [$box yMin] [expr {[$box xMax] + $dx}] [$box yMax]]} {
                set found $dx
                break
            }
        }
        if {$found eq {}} {
            lappend stuck $name
            continue
        }
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $found}] $y
        set box [$inst getBBox]
        dict set taken $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend moved $inst
    }
    puts "trunk cells moved clear of the M5 stripes: [llength $moved], left in place: [llength $stuck] $stuck"
    set locked [lmap name [dict keys $trunk_pins] {$block findInst $name}]
    foreach inst $locked {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # TRUNKS
    # The router takes one layer range for every clock net, so the trunks are
    # routed here on their own, on M6 and M7, and the routing stage keeps these
    # guides for them.
    puts "trunk nets: [llength $trunks]"
    set_routing_layers -signal M6-M7 -clock M6-M7
    set_nets_to_route $trunks
    global_route -verbose
    set trunk_guides [save_guides $trunks]

    # LEAVES
    # Leaf nets are routed next, alone on M2 to M5. Routed with the signals,
    # the leaf nets of small clock gates took detours of three to six times
    # their span, and their slew and insertion with them.
    puts "leaf nets: [llength $leaves]"
    set_routing_layers -signal M2-M5 -clock M2-M5
    set_nets_to_route $leaves
    global_route -verbose
    restore_guides $trunk_guides

    # PIN ACCESS
    # Pin access keeps the design of its first run in a session, so it runs
    # here, before the fence, and the second session routes on the access
    # points saved with the database.
    set_routing_layers -signal M2-M7 -clock M2-M7
    pin_access
    set access_db [file rootname $::env(OUT)]_access.odb
    write_db $access_db
    set ::env(TRUNK_FENCE_DB) $access_db
    next_session $access_db "trunk wires"
}

# FENCE
# The detailed router charges a wire outside its guides only twice its
# length, so two pins of a tap net 1 to 2.3 um apart in neighbouring rows
# were joined by one M2 to M4 strap, cheaper than two via stacks to M6.
# For the trunk route, M2 to M5 are blocked over the core except a window
# over each trunk pin, which leaves the via stack as the only way up.
set dbu [$block getDbUnitsPerMicron]
set slack [expr {round(0.1 * $dbu)}]
set tech [[ord::get_db] getTech]
set fence_layers [lmap name {M2 M3 M4 M5} {$tech findLayer $name}]

set core [$block getCoreArea]
set grid [$block getGCellGrid]
set grid_x [lmap x [$grid getGridX] {expr {max($x, [$core xMin])}}]
set grid_y [lmap y [$grid getGridY] {expr {max($y, [$core yMin])}}]
set grid_x [lsort -integer -unique [concat [lmap x $grid_x {expr {min($x, [$core xMax])}}] [$core xMax]]]
set grid_y [lsort -integer -unique [concat [lmap y $grid_y {expr {min($y, [$core yMax])}}] [$core yMax]]]

proc grid_index {lines value} {
    set low 0
    set high [expr {[llength $lines] - 2}]
    while {$low < $high} {
        set middle [expr {($low + $high + 1) / 2}]
        if {[lindex $lines $middle] <= $value} {
            set low $middle
        } else {
            set high [expr {$middle - 1}]
        }
    }
    return $low
}

# Parts of one gcell left after its windows are cut out
proc fence_pieces {cell cuts} {
    lassign $cell cx0 cy0 cx1 cy1
    set xs [list $cx0 $cx1]
    set ys [list $cy0 $cy1]
    set clipped {}
    foreach cut $cuts {
        lassign $cut x0 y0 x1 y1
        set x0 [expr {max($x0, $cx0)}]
        set y0 [expr {max($y0, $cy0)}]
        set x1 [expr {min($x1, $cx1)}]
        set y1 [expr {min($y1, $cy1)}]
        if {$x0 < $x1 && $y0 < $y1} {
            lappend clipped [list $x0 $y0 $x1 $y1]
            lappend xs $x0 $x1
            lappend ys $y0 $y1
        }
    }
    if {![llength $clipped]} {
        return [list $cell]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set pieces {}
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set y0 [lindex $ys $j]
        set y1 [lindex $ys [expr {$j + 1}]]
        set start {}
        for {set i 0} {$i < [llength $xs]} {incr i} {
            set blocked 0
            if {$i < [llength $xs] - 1} {
                set x0 [lindex $xs $i]
                set x1 [lindex $xs [expr {$i + 1}]]
                set blocked 1
                foreach cut $clipped {
                    lassign $cut wx0 wy0 wx1 wy1
                    if {$wx0 <= $x0 && $x1 <= $wx1 && $wy0 <= $y0 && $y1 <= $wy1} {
                        set blocked 0
                        break
                    }
                }
            }
            if {$blocked && $start eq {}} {
                set start [lindex $xs $i]
            } elseif {!$blocked && $start ne {}} {
                lappend pieces [list $start $y0 [lindex $xs $i] $y1]
                set start {}
            }
        }
    }
    return $pieces
}

# Fence with windows at the pins of the named trunks
# Gcells without a window are merged along each row.
proc build_fence {names} {
    global grid_x grid_y fence_layers
    set block [ord::get_db_block]
    array set windows {}
    foreach name $names {
        foreach box [trunk_windows [$block findNet $name]] {
            lassign $box x0 y0 x1 y1
            for {set i [grid_index $grid_x $x0]} {$i <= [grid_index $grid_x $x1]} {incr i} {
                for {set j [grid_index $grid_y $y0]} {$j <= [grid_index $grid_y $y1]} {incr j} {
                    lappend windows($i,$j) $box
                }
            }
        }
    }

    set pieces {}
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
        set y0 [lindex $grid_y $j]
        set y1 [lindex $grid_y [expr {$j + 1}]]
        set run {}
        for {set i 0} {$i < [llength $grid_x]} {incr i} {
            if {$i < [llength $grid_x] - 1 && ![info exists windows($i,$j)]} {
                if {$run eq {}} {
                    set run [lindex $grid_x $i]
                }
                continue
            }
            if {$run ne {}} {
                lappend pieces [list $run $y0 [lindex $grid_x $i] $y1]
                set run {}
            }
            if {$i < [llength $grid_x] - 1} {
                set cell [list [lindex $grid_x $i] $y0 [lindex $grid_x [expr {$i + 1}]] $y1]
                lappend pieces {*}[fence_pieces $cell $windows($i,$j)]
            }
        }
    }
    set fence {}
    foreach layer $fence_layers {
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            lappend fence [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
        }
    }
    puts "fence: [llength $fence] obstructions on M2 to M5, windows in [array size windows] gcells"
    return $fence
}

# Trunks with M2 to M5 wire outside their own windows
# Such wire lies in the window of another trunk's pin, where a trunk stepped
# between M6 tracks on M5.
proc stray_trunks {names} {
    global slack fence_layers
    set block [ord::get_db_block]
    set stray {}
    foreach name $names {
        set net [$block findNet $name]
        set boxes [trunk_windows $net]
        foreach piece [wire_pieces $net] {
            lassign $piece kind layer x0 y0 x1 y1
            if {$kind eq "via" || $layer ni $fence_layers} {
                continue
            }
            set inside 0
            foreach box $boxes {
                lassign $box wx0 wy0 wx1 wy1
                if {$x0 >= $wx0 - $slack && $y0 >= $wy0 - $slack && $x1 <= $wx1 + $slack && $y1 <= $wy1 + $slack} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                lappend stray $name
                break
            }
        }
    }
    return $stray
}

# TRUNK WIRES
# The trunks are routed in detail alone, with the leaf guides held back, and
# the fence is taken down before the database is written. The route stops
# after ten rounds, because later rounds took minutes each without clearing
# their last markers.
set leaf_guides [save_guides $leaves]
foreach name $leaves {
    [$block findNet $name] clearGuides
}
set_routing_layers -signal M2-M7 -clock M2-M7

# STRAY TRUNKS
# A trunk that stepped between M6 tracks on M5 in another trunk's window is
# routed again alone in a third session, behind a fence with windows at its
# own pins only, while the other trunks are held. The router keeps the
# design that it read first in a session, so a second route in the same
# session put the step back.
if {[info exists ::env(TRUNK_STRAY_NETS)]} {
    set stray $::env(TRUNK_STRAY_NETS)
    set others {}
    foreach name $trunks {
        if {$name ni $stray} {
            lappend others $name
        }
    }
    set held [hold_wires $others]
    foreach name $stray {
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    set fence [build_fence $stray]
    detailed_route -no_pin_access -droute_end_iter 10 -output_drc $reports/5_1_trunks_stray_drc.rpt -verbose 1
    foreach obstruction $fence {
        odb::dbObstruction_destroy $obstruction
    }
    release_wires $held
    set stray [stray_trunks $stray]
    puts "stray trunks after their own route: [llength $stray] $stray"
    restore_guides $leaf_guides
    write_db $::env(OUT)
    exit
}

set fence [build_fence $trunks]
detailed_route -no_pin_access -droute_end_iter 10 -output_drc $reports/5_1_trunks_drc.rpt -verbose 1
foreach obstruction $fence {
    odb::dbObstruction_destroy $obstruction
}
restore_guides $leaf_guides

set stray [stray_trunks $trunks]
puts "stray trunks: [llength $stray] $stray"
if {[llength $stray]} {
    set stray_db [file rootname $::env(OUT)]_stray.odb
    write_db $stray_db
    set ::env(TRUNK_STRAY_NETS) $stray
    next_session $stray_db "stray trunks"
}
write_db $::env(OUT)
