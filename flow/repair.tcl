# Cell area without macros and fill, with the hold buffers among the cells
proc cell_area {} {
    set area 0
    set cells 0
    set hold_cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        incr cells
        if {[string match hold* [$inst getName]]} {
            incr hold_cells
        }
    }
    list $area $cells $hold_cells
}

# Setup repair in two passes. SLVT is held back from the first, and then
# serves only the paths that the other flavours could not close.
proc repair_setup {margin} {
    repair_timing -setup -setup_margin $margin -skip_buffer_removal
    unset_dont_use {*_ASAP7_75t_SL}
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
    repair_timing -setup -setup_margin $margin -skip_buffer_removal
    set_dont_use {*_ASAP7_75t_SL}
}

# Hold buffers of every stage share 8% of the cell area, in BUFx2 units.
# RSZ-0060 at the buffer limit is an error that would end the session, so
# the buffers placed until then stay and the stage goes on.
proc repair_hold {} {
    lassign [cell_area] area cells hold_cells
    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set room [expr {0.08 * $area / ([$buffer getWidth] * [$buffer getHeight]) - $hold_cells}]
    puts "hold buffers before repair: $hold_cells, room for [expr {int($room)}]"
    if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent [expr {max(0.0, 100.0 * $room / $cells)}]} message]} {
        puts "hold repair stopped: $message"
    }
}
