source [file join [file dirname [info script]] check_common.tcl]

set top credit_pacer_pair
set block_name credit_pacer
set top_dir [file join $check_root tests top]
set views [check_setting VIEWS_DIR build/flow/views]
set block_lef [check_setting BLOCK_LEF [file join $views $block_name.lef]]

proc require_file {path} {
    if {![file isfile $path]} {
        error "no file $path"
    }
    return $path
}

proc um {value} {
    format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Technology, the site of the top's rows and the block's hand-off abstract
proc read_top_lefs {} {
    global block_lef
    read_lef [require_file $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef]
    read_lef [require_file $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef]
    read_lef [require_file $block_lef]
}

# CORNER SESSION
# Each corner runs in a session of its own. With all three models loaded in
# one session, OpenSTA applied the SS model's clock insertion at TT and FF too.
if {[info exists ::env(CHECK_CORNER)]} {
    check_guarded check_top {
        set corner $::env(CHECK_CORNER)
        read_top_lefs
        read_liberty [require_file [file join $views ${block_name}_$corner.lib]]
        read_verilog [require_file [file join $top_dir $top.v]]
        link_design $top
        read_sdc [require_file [file join $top_dir $top.sdc]]

        set copies [get_cells -filter "ref_name == $block_name" *]
        if {[llength $copies] != 2} {
            error "expected two copies of $block_name, found [llength $copies]"
        }
        foreach copy $copies {
            set name [get_full_name $copy]
            set model [get_lib_cells -quiet -of_objects $copy]
            if {$model eq ""} {
                check_line 0 "$corner $name has no timing model"
                continue
            }
            check_line [expr {[get_full_name $model] eq "${block_name}_$corner/$block_name"}] \
                "$corner $name linked to [get_full_name $model]"

            # BOUNDARY PATHS
            set inputs [get_pins -of_objects $copy -filter "direction == input"]
            set outputs [get_pins -of_objects $copy -filter "direction == output"]
            foreach {side check} {max setup min hold} {
                foreach {direction selection} [list in [list -to $inputs] out [list -through $outputs]] {
                    set ends [find_timing_paths -path_delay $side {*}$selection \
                                  -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
                    set worst [dict create]
                    set count [dict create]
                    foreach end $ends {
                        set clock [get_name [get_property $end endpoint_clock]]
                        set slack [get_property $end slack]
                        dict incr count $clock
                        if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
                            dict set worst $clock [list $slack [get_full_name [get_property $end endpoint]]]
                        }
                    }
                    foreach clock {clk apb_clk} {
                        if {![dict exists $worst $clock]} {
                            check_line 0 "$corner $name $direction $clock $check: no constrained path"
                            continue
                        }
                        lassign [dict get $worst $clock] slack endpoint
                        check_line [expr {$slack >= 0}] [format "%s %s %-3s %-7s %-5s %4d paths, worst %+8.1f ps at %s" \
                            $corner $name $direction $clock $check [dict get $count $clock] $slack $endpoint]
                    }
                }
            }
            report_checks -path_delay min_max -to $inputs -format full_clock_expanded
            report_checks -path_delay min_max -through $outputs -format full_clock_expanded
        }
    }
    check_finish "check_top $::env(CHECK_CORNER)"
}

# PARENT
check_guarded check_top {
    read_top_lefs
    read_verilog [require_file [file join $top_dir $top.v]]
    link_design $top
    foreach corner {SS TT FF} {
        require_file [file join $views ${block_name}_$corner.lib]
    }

    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $block_name]
    set copy_a [$block findInst pacer_a]
    set copy_b [$block findInst pacer_b]
    foreach inst [list $copy_a $copy_b] {
        if {$inst eq "NULL" || [$inst getMaster] ne $master} {
            error "$top lacks a copy of $block_name as pacer_a or pacer_b"
        }
    }
    set width [$master getWidth]
    set height [$master getHeight]

    # BLOCK PINS
    set block_pins {}
    set pin_layers [dict create]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                lappend block_pins [list [$mterm getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                dict set pin_layers [$layer getName] $layer
            }
        }
    }
    if {![llength $block_pins]} {
        error "the abstract of $block_name has no signal pins"
    }

    # The abstract closes every layer over the whole block, so a pin is only
    # reached across the block edge.
    set covered 0
    foreach pin $block_pins {
        lassign $pin name layer x0 y0 x1 y1
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] eq $layer && [$box xMin] <= $x0 && [$box yMin] <= $y0
                && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
                incr covered
                break
            }
        }
    }
    check_note "$covered of [llength $block_pins] pin shapes lie under the block's obstruction on their own layer"

    # PIN ORDER
    set pin_order [require_file [check_setting PIN_ORDER [file join $check_root views $block_name.pins]]]
    set channel [open $pin_order]
    set listed [dict create]
    set mismatches {}
    while {[gets $channel line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line edge offset layer port
        dict set listed $port 1
        set found [lsearch -exact -inline -index 0 $block_pins $port]
        if {$found eq ""} {
            lappend mismatches "$port is not a pin of the abstract"
            continue
        }
        lassign $found name pin_layer x0 y0 x1 y1
        set gaps [dict create west $x0 east [expr {$width - $x1}] south $y0 north [expr {$height - $y1}]]
        set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
        set along [expr {$side in {north south} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
        set actual "$side [um $along] [$pin_layer getName]"
        if {$actual ne "$edge [format %.3f $offset] $layer"} {
            lappend mismatches "$port listed as $edge $offset $layer, abstract has $actual"
        }
    }
    close $channel
    foreach pin $block_pins {
        if {![dict exists $listed [lindex $pin 0]]} {
            lappend mismatches "[lindex $pin 0] is missing from the pin order"
        }
    }
    check_line [expr {![llength $mismatches]}] \
        "pin order: [dict size $listed] ports of [file tail $pin_order] against [llength $block_pins] pins of [file tail $block_lef]"
    foreach mismatch $mismatches {
        check_line 0 "pin order: $mismatch"
    }

    # FLOORPLAN
    # The margin is 40 rows, 200 sites and 225 M4/M5 pitches, so the core
    # origin lies on every grid. Sites meet the 0.048 um M5 pitch every
    # 0.432 um and rows meet the M4 pitch every 2.16 um. The core keeps that
    # much room to spare for each copy to reach its legal origin.
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round(10.8 * $dbu)}]
    set gap [expr {round(10.8 * $dbu)}]
    set site_width [expr {round(0.054 * $dbu)}]
    set row_height [expr {round(0.270 * $dbu)}]
    set core_width [expr {(2 * $width + $gap + 2 * round(0.432 * $dbu) + $site_width - 1) / $site_width * $site_width}]
    set core_height [expr {($height + round(2.16 * $dbu) + $row_height - 1) / $row_height * $row_height}]
    set die_width [expr {$core_width + 2 * $margin}]
    set die_height [expr {$core_height + 2 * $margin}]
    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 [um $die_width] [um $die_height]] \
        -core_area [list [um $margin] [um $margin] [um [expr {$margin + $core_width}]] [um [expr {$margin + $core_height}]]]
    source [require_file $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl]

    set core [$block getCoreArea]
    set core_x [$core xMin]
    set core_y [$core yMin]
    set site [[lindex [$block getRows] 0] getSite]
    if {[$site getWidth] != $site_width || [$site getHeight] != $row_height} {
        error "site [$site getName] is [um [$site getWidth]] x [um [$site getHeight]] um"
    }

    # TRACKS
    # Preferred-direction tracks of each pin layer, as doubled coordinates so
    # that a pin centre compares exactly.
    set tracks [dict create]
    set pitch [dict create x $site_width y $row_height]
    dict for {name layer} $pin_layers {
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
            error "no tracks on $name in the top"
        }
        set axis [expr {[$layer getDirection] eq "VERTICAL" ? "x" : "y"}]
        set coordinates [lsort -integer -unique [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]]
        set doubled {}
        foreach coordinate $coordinates {
            lappend doubled [expr {2 * $coordinate}]
        }
        dict set tracks $name [list $axis $doubled]
        dict lappend pitch $axis [expr {[lindex $coordinates 1] - [lindex $coordinates 0]}]
    }

    proc gcd {a b} {
        expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}
    }
    set period [dict create]
    dict for {axis steps} $pitch {
        set lcm 1
        foreach step $steps {
            set lcm [expr {$lcm * $step / [gcd $lcm $step]}]
        }
        dict set period $axis $lcm
    }

    # LEGAL ORIGIN
    # The lowest site and row at or beyond (x_min, y_min) that puts the most
    # pin centres on their tracks. Vertical pins settle x and horizontal pins y.
    proc legal_origin {orient x_min y_min} {
        global block_pins tracks width height core_x core_y site_width row_height
        set flip_x [expr {$orient in {MY R180}}]
        set flip_y [expr {$orient in {MX R180}}]
        set origin {}
        foreach {axis start step low size flip} \
            [list x $core_x $site_width $x_min $width $flip_x y $core_y $row_height $y_min $height $flip_y] {
            set first [expr {$start + ($low - $start + $step - 1) / $step * $step}]
            set best -1
            for {set k 0} {$k < 64} {incr k} {
                set candidate [expr {$first + $k * $step}]
                set hits 0
                foreach pin $block_pins {
                    lassign $pin name layer x0 y0 x1 y1
                    lassign [dict get $tracks [$layer getName]] track_axis doubled
                    if {$track_axis ne $axis} {
                        continue
                    }
                    set centre [expr {$axis eq "x" ? $x0 + $x1 : $y0 + $y1}]
                    if {$flip} {
                        set centre [expr {2 * $size - $centre}]
                    }
                    if {[lsearch -sorted -integer -exact $doubled [expr {2 * $candidate + $centre}]] >= 0} {
                        incr hits
                    }
                }
                if {$hits > $best} {
                    set best $hits
                    set chosen $candidate
                }
            }
            lappend origin $chosen
        }
        return $origin
    }

    # place_macro without -exact moves a copy to the nearest position that
    # puts its pins on track, but ignores the site grid, so it is given the
    # legal origin and must leave the copy there. When no position puts the
    # pins on track it refuses (MPL-0005), and the copy is then placed with
    # -exact so that the pin check can name the pins that are off.
    proc place_copy {inst orient x y} {
        set name [$inst getName]
        set location [list [um $x] [um $y]]
        $inst setPlacementStatus NONE
        if {[catch {place_macro -macro_name $name -location $location -orientation $orient} message]} {
            check_line 0 "place_macro refuses $name $orient at ($location): $message"
            $inst setPlacementStatus NONE
            place_macro -macro_name $name -location $location -orientation $orient -exact
        }
        set box [$inst getBBox]
        check_line [expr {[$inst isPlaced] && [$inst getOrient] eq $orient
                          && [$box xMin] == $x && [$box yMin] == $y}] \
            "$name placed $orient at ([um [$box xMin]], [um [$box yMin]])"
    }

    proc report_rule {orient x y} {
        global core_x core_y period
        set step_x [dict get $period x]
        set step_y [dict get $period y]
        check_note [format "legal origin %-4s x = core x + %s + n * %s um, y = core y + %s + m * %s um" $orient \
            [um [expr {($x - $core_x) % $step_x}]] [um $step_x] [um [expr {($y - $core_y) % $step_y}]] [um $step_y]]
    }

    # PIN CHECK
    # A pin is on track when its centre line lies on a preferred-direction
    # track of its layer. It is reachable when it lies inside the die, is at
    # least the layer's minimum width, has a face on the block edge that its
    # track crosses, and the track is free one pitch beyond that face.
    proc check_pins {inst orient} {
        global tracks
        set block [ord::get_db_block]
        set die [$block getDieArea]
        set box [$inst getBBox]
        set name [$inst getName]
        set others {}
        foreach other [$block getInsts] {
            if {$other ne $inst && [$other isPlaced] && [[$other getMaster] isBlock]} {
                lappend others [$other getBBox]
            }
        }
        set checked [dict create]
        set off {}
        set unreachable {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach shape [$iterm getGeometries] {
                lassign $shape layer rect
                set layer_name [$layer getName]
                dict incr checked $layer_name
                lassign [dict get $tracks $layer_name] axis doubled
                set x0 [$rect xMin]
                set y0 [$rect yMin]
                set x1 [$rect xMax]
                set y1 [$rect yMax]
                set pin "$name/[$mterm getName] $layer_name"

                set centre [expr {$axis eq "x" ? $x0 + $x1 : $y0 + $y1}]
                set index [lsearch -sorted -integer -bisect $doubled $centre]
                if {$index < 0 || [lindex $doubled $index] != $centre} {
                    set below [lindex $doubled [expr {max($index, 0)}]]
                    set above [lindex $doubled [expr {min($index + 1, [llength $doubled] - 1)}]]
                    set nearest [expr {abs($centre - $below) <= abs($above - $centre) ? $below : $above}]
                    lappend off "$pin centre $axis = [um [expr {$centre / 2.0}]], nearest track [um [expr {$nearest / 2.0}]]"
                }

                set reasons {}
                if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
                    lappend reasons "outside the die"
                }
                set across [expr {$axis eq "x" ? $x1 - $x0 : $y1 - $y0}]
                if {$across < [$layer getMinWidth]} {
                    lappend reasons "[um $across] um wide, under the [um [$layer getMinWidth]] um minimum"
                }
                set pitch [$layer getPitch]
                set middle_x [expr {($x0 + $x1) / 2}]
                set middle_y [expr {($y0 + $y1) / 2}]
                set beyond {}
                if {$axis eq "x"} {
                    if {$y0 == [$box yMin]} { lappend beyond [list $middle_x [expr {$y0 - $pitch}]] }
                    if {$y1 == [$box yMax]} { lappend beyond [list $middle_x [expr {$y1 + $pitch}]] }
                } else {
                    if {$x0 == [$box xMin]} { lappend beyond [list [expr {$x0 - $pitch}] $middle_y] }
                    if {$x1 == [$box xMax]} { lappend beyond [list [expr {$x1 + $pitch}] $middle_y] }
                }
                if {![llength $beyond]} {
                    lappend reasons "no face on the block edge across its track"
                }
                foreach point $beyond {
                    lassign $point px py
                    set blocked [expr {$px <= [$die xMin] || $py <= [$die yMin] || $px >= [$die xMax] || $py >= [$die yMax]}]
                    foreach other $others {
                        if {$px >= [$other xMin] && $px <= [$other xMax] && $py >= [$other yMin] && $py <= [$other yMax]} {
                            set blocked 1
                        }
                    }
                    if {$blocked} {
                        lappend reasons "track blocked beyond the edge"
                    }
                }
                if {[llength $reasons]} {
                    lappend unreachable "$pin: [join $reasons {, }]"
                }
            }
        }

        set total [tcl::mathop::+ 0 {*}[dict values $checked]]
        set layers [join [lmap {layer count} $checked {string cat "$count $layer"}] ", "]
        if {$total == 0} {
            check_line 0 "$name $orient: no pins checked"
            return
        }
        check_line [expr {![llength $off]}] "$name $orient: $total pins ($layers), [llength $off] off track"
        check_line [expr {![llength $unreachable]}] "$name $orient: $total pins, [llength $unreachable] unreachable"
        foreach line [concat $off $unreachable] {
            check_line 0 "  $line"
        }
    }

    # COPY A
    lassign [legal_origin R0 $core_x $core_y] x y
    report_rule R0 $x $y
    place_copy $copy_a R0 $x $y
    check_pins $copy_a R0

    # COPY B
    # B is tried in MX and then in MY, the left/right pair of the top, which
    # stays in place. The top's ports go on the die edge first, because
    # pin_access crashed on unplaced ports.
    place_pins -hor_layers M4 -ver_layers M5
    set_routing_layers -signal M2-M7
    set x_min [expr {[[$copy_a getBBox] xMax] + $gap}]
    foreach orient {MX MY} {
        lassign [legal_origin $orient $x_min $core_y] x y
        report_rule $orient $x $y
        place_copy $copy_b $orient $x $y
        check_pins $copy_b $orient
        if {[catch {pin_access} message]} {
            check_line 0 "pin_access with [$copy_b getName] in $orient: $message"
        } else {
            check_line 1 "pin_access with [$copy_b getName] in $orient: every pin of both copies has an access point"
        }
    }

    # TIMING
    check_sessions [info script] {SS func TT func FF func}
}
check_finish check_top
