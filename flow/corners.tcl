# LIBERTY
# SS times setup and FF times hold in one session. The macros have a
# typical view alone, so both corners read the same file for them.
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}

read_db $::env(IN)

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CELLS
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# CONSTRAINTS
# The derates follow SIGNOFF_ROLE, which the flow sets to slow. The FF
# corner then sees the slow late derate on its capture clock (11.3%, where
# sign-off applies 9.2% at FF), so hold repair here is a little pessimistic.
# A session holds one mode. FLOW_MODE=shift reads the shift constraints
# instead, with scan_enable held as sign-off holds it.
proc read_constraints {} {
    if {[info exists ::env(FLOW_MODE)] && $::env(FLOW_MODE) eq "shift"} {
        read_sdc $::env(SDC_SHIFT)
        set_max_fanout $::env(MAX_FANOUT) [current_design]
        return
    }
    read_sdc $::env(SDC_FUNC)
    set_max_fanout $::env(MAX_FANOUT) [current_design]
    unset_case_analysis [get_ports scan_enable]
}
read_constraints
