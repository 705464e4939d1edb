source [file join [file dirname [info script]] corners.tcl]
set reports $::env(FLOW_DIR)/reports
set block [ord::get_db_block]
set clock_roots {clk apb_clk}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

# Buffers of the tree below a root net, level by level
proc tree_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            lappend found $inst
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[tree_buffers $output]
            }
        }
    }
    return $found
}

proc leaf_buffers {root} {
    set leaves {}
    foreach buffer [tree_buffers $root] {
        set output [[$buffer findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set below 0
        set loads 0
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
                if {[is_buffer [$iterm getInst]]} {
                    set below 1
                }
            }
        }
        if {$loads > 0 && !$below} {
            lappend leaves $buffer
        }
    }
    return $leaves
}

# Nets of the tree below a root net, through buffers and clock gates
proc tree_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output ""
        if {[is_buffer $inst]} {
            set output [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm GCLK] getNet]
        }
        if {$output ne "" && $output ne "NULL"} {
            lappend found {*}[tree_nets $output]
        }
    }
    return $found
}

# Worst slew at SS on any pin of the trees
proc clock_slew_report {roots} {
    set worst 0
    set where ""
    set over 0
    foreach root $roots {
        foreach net [tree_nets [[ord::get_db_block] findNet $root]] {
            foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
                set slew [get_property $pin slew_max]
                if {$slew > 45} {
                    incr over
                }
                if {$slew > $worst} {
                    set worst $slew
                    set where [get_full_name $pin]
                }
            }
        }
    }
    puts [format "worst clock slew %.1f ps at %s, %d pins over 45 ps" $worst $where $over]
}

# CLOCK GATES
# ICGx1 and ICGx2 reach 45 ps at SS with under 3 fF, and the tree builder
# puts the root buffer of a gate's own tree tens of um away. Every gate
# becomes an ICGx8DC, which drives 23 fF within 45 ps.
set gate_cell [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_cell
    }
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops, so they are taken off and join the leaf nets of
# the register tree afterwards.
set detached {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend detached [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "detached [llength $detached] SRAM clock pins"

# TREE
# The builder sizes its wires as trunk wires on M6 and M7. Leaf wires on M2
# to M5 are short, since a cluster spans at most 30 um.
set_wire_rc -clock -layers {M6 M7}
configure_cts_characterization -max_slew 40
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
    -apply_ndr none -repair_clock_nets
detailed_placement

# SRAM CLOCK PINS BACK ON THE TREE
# Each SRAM clock pin gets a leaf buffer of its own beside the pin, fed
# from the net that feeds the nearest leaf buffer, so it is clocked with
# the flops around it.
set leaf_cell [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
foreach entry $detached {
    lassign $entry iterm root
    set place [center [$iterm getBBox]]
    set nearest ""
    foreach buffer [leaf_buffers [$block findNet $root]] {
        set gap [distance $place [center [$buffer getBBox]]]
        if {$nearest eq "" || $gap < $best} {
            set nearest $buffer
            set best $gap
        }
    }
    set buffer [odb::dbInst_create $block $leaf_cell clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lassign $place x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr index
}

# PORT BUFFERS
# The port's driving cell is a BUFx2, which reaches the tree's root buffer
# only over a long wire. A large buffer beside the pin takes that wire.
estimate_parasitics -placement
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
foreach root $clock_roots {
    lassign [center [[lindex [[$block findBTerm $root] getBPins] 0] getBBox]] x y
    set x [expr {min(max($x, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max($y, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
    insert_buffer -net $root -buffer_cell BUFx16f_ASAP7_75t_L \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_port_$root -net_name clknet_port_$root
}

detailed_placement
estimate_parasitics -placement
clock_slew_report $clock_roots

# TIMING WITH THE TREE
# The port budgets take their reference pins from the built tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -setup -corner SS
report_clock_skew -hold -corner FF
report_clock_min_period

unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 10
# Hold buffers stay under 8% of the cell area, counted in BUFx2.
set cell_area 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
        incr cells
    }
}
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set hold_limit [expr {0.08 * $cell_area / ([$hold_buffer getWidth] * [$hold_buffer getHeight])}]
repair_timing -hold -hold_margin 5 -max_buffer_percent [expr {100.0 * $hold_limit / $cells}]
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_cts
clock_slew_report $clock_roots
report_clock_skew -setup -corner SS
report_clock_skew -hold -corner FF
report_checks -path_delay max -corner SS -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup.txt
report_checks -path_delay min -corner FF -format full_clock_expanded -digits 1 > $reports/4_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_limits.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $::env(OUT)
