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
            lappend found {*}[tree_buffers $output]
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

# SINKS OFF THE TREE
# The tree is built for the flops alone. Clock gates join it afterwards at
# the last buffer level, beside the leaf buffers, so that a gated flop sees
# one cell after the trunk as every other flop does. The SRAM clock pins
# would otherwise get a macro tree of their own, clocked well before the
# flops, so they join the leaf nets afterwards.
set detached {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
        set iterm [$inst findITerm CLK]
        lappend detached [list $iterm [[$iterm getNet] getName] gate]
        $iterm disconnect
    } elseif {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *clk [[$iterm getMTerm] getName]]} {
                lappend detached [list $iterm [[$iterm getNet] getName] macro]
                $iterm disconnect
            }
        }
    }
}
puts "detached [llength $detached] clock pins"

# TREE
# The builder sizes its wires as trunk wires on M6 and M7. Leaf wires on M2
# to M5 are short, since a cluster spans at most 30 um.
set_wire_rc -clock -layers {M6 M7}
configure_cts_characterization -max_slew 40
clock_tree_synthesis -clk_nets $clock_roots \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
    -balance_levels -apply_ndr none
detailed_placement

# SINKS BACK ON THE TREE
foreach entry $detached {
    lassign $entry iterm root kind
    set place [center [$iterm getBBox]]
    set nearest ""
    foreach buffer [leaf_buffers [$block findNet $root]] {
        set gap [distance $place [center [$buffer getBBox]]]
        if {$nearest eq "" || $gap < $best} {
            set nearest $buffer
            set best $gap
        }
    }
    set pin [expr {$kind eq "gate" ? "A" : "Y"}]
    $iterm connect [[$nearest findITerm $pin] getNet]
}

# TIMING WITH THE TREE
# The port budgets take their reference pins from the built tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -setup -corner SS
report_clock_skew -hold -corner FF
report_clock_min_period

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
