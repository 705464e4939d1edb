source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

set trunks [clock_nets {clk apb_clk} trunk]
set leaves [clock_nets {clk apb_clk} leaf]

# The trunk wires are routed in a second session, which takes this script
# again on the database the first one leaves.
if {![info exists ::env(TRUNK_FENCE_DB)]} {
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
    set ::env(IN) $access_db
    set failed [catch {exec openroad -exit -no_init -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr} message]
    file delete $access_db
    if {$failed} {
        error "trunk wires: $message"
    }
    exit
}

# FENCE
# The detailed router charges a wire outside its guides only twice its
# length, so two pins of a tap net 1 to 2.3 um apart in neighbouring rows
# were joined by one M2 to M4 strap, cheaper than two via stacks to M6.
# For the trunk route, M2 to M5 are blocked over the core except a window
# over each trunk pin, which leaves the via stack as the only way up.
set dbu [$block getDbUnitsPerMicron]
set window [expr {round(0.2 * $dbu)}]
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

# Windows over the trunk pins, binned by gcell
array set windows {}
foreach name $trunks {
    set net [$block findNet $name]
    set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
    }
    foreach box $boxes {
        set x0 [expr {[$box xMin] - $window}]
        set y0 [expr {[$box yMin] - $window}]
        set x1 [expr {[$box xMax] + $window}]
        set y1 [expr {[$box yMax] + $window}]
        for {set i [grid_index $grid_x $x0]} {$i <= [grid_index $grid_x $x1]} {incr i} {
            for {set j [grid_index $grid_y $y0]} {$j <= [grid_index $grid_y $y1]} {incr j} {
                lappend windows($i,$j) [list $x0 $y0 $x1 $y1]
            }
        }
    }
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

# Gcells without a window are merged along each row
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
puts "fence: [llength $fence] obstructions on M2 to M5, [array size windows] gcells with trunk pin windows"

# TRUNK WIRES
# The trunks are routed in detail here, alone, with the leaf guides held
# back, and the fence is taken down before the database is written. The
# route stops after ten rounds, because later rounds took minutes each and
# did not clear the last violations: M5 pads of the via stacks beside the
# VDD and VSS stripes, which the routing stage must mend.
set leaf_guides [save_guides $leaves]
foreach name $leaves {
    [$block findNet $name] clearGuides
}
set_routing_layers -signal M2-M7 -clock M2-M7
detailed_route -no_pin_access -droute_end_iter 10 -output_drc $reports/5_1_trunks_drc.rpt -verbose 1
foreach obstruction $fence {
    odb::dbObstruction_destroy $obstruction
}
restore_guides $leaf_guides

write_db $::env(OUT)
