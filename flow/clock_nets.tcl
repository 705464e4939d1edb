# TREE NETS
# A trunk net drives buffers or clock gates, a leaf net drives flops and
# SRAM clock pins alone.
proc clock_net_kinds {roots} {
    set kinds [dict create]
    set pending {}
    foreach root $roots {
        lappend pending [[ord::get_db_block] findNet $root]
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set kind leaf
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            set output NULL
            if {[string match BUF* $master]} {
                set output [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                set output [[[$iterm getInst] findITerm GCLK] getNet]
            } else {
                continue
            }
            set kind trunk
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
        dict set kinds [$net getName] $kind
    }
    return $kinds
}

proc clock_nets {roots kind} {
    set names {}
    dict for {name found} [clock_net_kinds $roots] {
        if {$found eq $kind} {
            lappend names $name
        }
    }
    return $names
}

# Routed length of a group of nets by layer
proc report_layer_lengths {title names} {
    puts "$title: [llength $names] nets"
    report_wire_length -net [lmap name $names {get_nets $name}] -detailed_route -verbose -summary
}

# Guides of the trunks, kept across a global route that would move them
proc save_guides {names} {
    set saved [dict create]
    foreach name $names {
        set guides {}
        foreach guide [[[ord::get_db_block] findNet $name] getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
        }
        dict set saved $name $guides
    }
    return $saved
}

proc restore_guides {saved} {
    dict for {name guides} $saved {
        set net [[ord::get_db_block] findNet $name]
        $net clearGuides
        foreach guide $guides {
            lassign $guide layer via_layer x0 y0 x1 y1 congested
            odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
        }
    }
}

# Shapes of a routed net: {via VIA X Y} or {wire LAYER X0 Y0 X1 Y1}
proc wire_pieces {net} {
    set pieces {}
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set piece [odb::new_dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend pieces [list via $via {*}[$shape getViaXY]]
            } else {
                lappend pieces [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $pieces
}

# Routed nets held as special nets, which the detailed router neither
# reroutes nor moves, and given back their own wires and guides after.
# Wire type FIXED and dont_touch do not stop it.
proc hold_wires {names} {
    set block [ord::get_db_block]
    set held [dict create]
    foreach name $names {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "$name has no wires to hold"
        }
        set special [odb::dbSWire_create $net ROUTED]
        foreach piece [wire_pieces $net] {
            odb::dbSBox_create $special {*}[lrange $piece 1 end] NONE
        }
        $wire detach
        $net setSpecial
        dict set held $name $wire

        # The router's write-back of access points crashed on the pins of a
        # special net that kept the points saved by the trunk stage.
        foreach iterm [$net getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    set guides [save_guides $names]
    foreach name $names {
        [$block findNet $name] clearGuides
    }
    return [list $held $guides]
}

proc release_wires {saved} {
    lassign $saved held guides
    dict for {name wire} $held {
        set net [[ord::get_db_block] findNet $name]
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
        $wire attach $net
    }
    restore_guides $guides
}

# Fill and decap of every flavour, since a filler follows the implant of
# its neighbours
proc fill_cells {} {
    set cells {}
    foreach vt {L R SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend cells ${cell}_ASAP7_75t_$vt
        }
    }
    return $cells
}

# Parasitics of the named nets in target taken from source, in place of
# their own or added where target has none
proc splice_spef_nets {target source names} {
    set wanted [dict create]
    foreach name $names {
        dict set wanted [string map {\\ {}} $name] 1
    }
    set found [dict create]
    foreach path [list $source $target] {
        set channel [open $path]
        set text [read $channel]
        close $channel
        set start [string first "\n*D_NET " $text]
        set header [string range $text 0 $start]
        set blocks [lrange [split [string map [list "\n*D_NET " "\x01"] [string range $text $start end]] "\x01"] 1 end]
        if {$path eq $source} {
            foreach block $blocks {
                set name [string map {\\ {}} [lindex [split $block " "] 0]]
                if {[dict exists $wanted $name]} {
                    dict set found $name [string trimright $block]
                }
            }
            if {[dict size $found] != [dict size $wanted]} {
                error "$source: [dict size $wanted] nets asked for, [dict size $found] found"
            }
            continue
        }
        set text [string trimright $header]
        foreach block $blocks {
            set name [string map {\\ {}} [lindex [split $block " "] 0]]
            if {![dict exists $found $name]} {
                append text "\n\n*D_NET [string trimright $block]"
            }
        }
        dict for {name block} $found {
            append text "\n\n*D_NET $block"
        }
        set channel [open $target w]
        puts $channel $text
        close $channel
    }
    return [dict size $found]
}

# Standard cells on the given nets that legalization may move
proc placed_cells {names} {
    set cells {}
    foreach name $names {
        foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
                lappend cells $inst
            }
        }
    }
    return [lsort -unique $cells]
}

# NEXT SESSION
# The detailed router keeps the design it read first in a session, so a
# second route runs the calling script again in a new openroad on the
# database just written, which is deleted afterwards.
proc run_session {database stage} {
    set ::env(IN) $database
    set failed [catch {exec openroad -exit -no_init -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr} message]
    file delete $database
    if {$failed} {
        error "$stage: $message"
    }
}

proc next_session {database stage} {
    run_session $database $stage
    exit
}

# DETAILED ROUTE OF A CHANGE
# The router can stop with DRT-1231 on a pin of an untouched net whose
# access changed next to a new, resized or reconnected cell. That net loses
# its wire as well and the route runs again, in a new session of the calling
# script with ROUTE_ATTEMPT set, which must go straight to this procedure.
# A retry in the same session kept the first route's markers (713 in run
# r20, none of them found by a check in a new session). The nets whose wires
# were removed pile up in ROUTE_REMOVED.
proc route_change {report protected} {
    set attempt [expr {[info exists ::env(ROUTE_ATTEMPT)] ? $::env(ROUTE_ATTEMPT) : 0}]
    if {![catch {tee -variable route_log [list detailed_route -output_drc $report -verbose 1]} message]} {
        return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {![llength $pins] || $attempt >= 3} {
        error $message
    }

    set block [ord::get_db_block]
    set removed [expr {[info exists ::env(ROUTE_REMOVED)] ? $::env(ROUTE_REMOVED) : ""}]
    foreach {match pin} $pins {
        set net [[$block findITerm $pin] getNet]
        if {[$net getWire] ne "NULL" && [$net getName] ni $protected} {
            odb::dbWire_destroy [$net getWire]
            lappend removed [$net getName]
            puts "wire removed for a new access at $pin: [$net getName]"
        }
    }
    set ::env(ROUTE_REMOVED) $removed
    set ::env(ROUTE_ATTEMPT) [incr attempt]
    set database [file rootname $::env(OUT)]_retry$attempt.odb
    write_db $database
    next_session $database "detailed route, attempt [expr {$attempt + 1}]"
}

# TRUNK WINDOWS
# Access point of a cell pin in block coordinates
proc access_points {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    set points {}
    foreach access [$iterm getPrefAccessPoints] {
        lassign [$access getPoint] px py
        switch [$inst getOrient] {
            R0 { lappend points [list [expr {$x + $px}] [expr {$y + $py}]] }
            MX { lappend points [list [expr {$x + $px}] [expr {$y + $height - $py}]] }
            MY { lappend points [list [expr {$x + $width - $px}] [expr {$y + $py}]] }
            R180 { lappend points [list [expr {$x + $width - $px}] [expr {$y + $height - $py}]] }
            default { error "[$inst getName]: orientation [$inst getOrient]" }
        }
    }
    return $points
}

# Windows of a trunk, 0.2 um around its pins' access points
# A window sits on the access point, not on the whole pin, because a window
# over a long buffer output or over two pins in neighbouring rows let the
# route run M2 to M4 straps of 1 to 1.2 um along the pin or between them.
proc trunk_windows {net} {
    set window [expr {round(0.2 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set boxes {}
    foreach iterm [$net getITerms] {
        set points [access_points $iterm]
        if {[llength $points]} {
            foreach point $points {
                lassign $point px py
                lappend boxes [list $px $py $px $py]
            }
        } else {
            set box [$iterm getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lmap box $boxes {
        lassign $box x0 y0 x1 y1
        list [expr {$x0 - $window}] [expr {$y0 - $window}] [expr {$x1 + $window}] [expr {$y1 + $window}]
    }]
}
