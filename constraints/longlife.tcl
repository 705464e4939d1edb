# CORNER
# sign-off sets SIGNOFF_ROLE and SIGNOFF_CORNER as Tcl and environment
# variables, and the flow exports the same names.
proc longlife_setting {name} {
    if {[info exists ::$name]} {
        return [set ::$name]
    }
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return ""
}

set longlife_role [longlife_setting SIGNOFF_ROLE]
set corner_roles {SS slow TT typical FF fast}
set corner [string toupper [longlife_setting SIGNOFF_CORNER]]
if {$longlife_role eq "" && [dict exists $corner_roles $corner]} {
    set longlife_role [dict get $corner_roles $corner]
}
if {$longlife_role ni {slow typical fast}} {
    error "longlife.tcl: no corner role in SIGNOFF_ROLE or SIGNOFF_CORNER"
}

# DERATES
set ocv 0.05
set ageing 0.06            ;# ten years at 100 C, late cells at SS
set clock_ageing 0.04      ;# late clock cells at FF, for hold
set typical_only 0.10      ;# macros have a typical view alone
set macros [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeregfile_128x64}]

set late_cell [expr {1 + $ocv}]
set late_macro [expr {1 + $typical_only}]
if {$longlife_role eq "slow"} {
    set late_cell [expr {$late_cell * (1 + $ageing)}]
    set late_macro [expr {$late_macro * (1 + $ageing)}]
}

set_timing_derate -early -net_delay [expr {1 - $ocv}]
set_timing_derate -late -net_delay [expr {1 + $ocv}]
set_timing_derate -early -cell_delay [expr {1 - $ocv}]
set_timing_derate -late -cell_delay $late_cell
if {$longlife_role eq "fast"} {
    set_timing_derate -late -clock -cell_delay [expr {(1 + $ocv) * (1 + $clock_ageing)}]
}
# The typical-only macro views carry 10% both ways, since sign-off asks
# that of every instance without corner views.
set_timing_derate -early -cell_delay [expr {1 - $typical_only}] $macros
set_timing_derate -late -cell_delay $late_macro $macros

# TRANSITION
set_max_transition 70 [current_design]
set_max_transition -clock_path 45 [all_clocks]

# CAPACITANCE
# OpenSTA takes set_max_capacitance on ports and on the design only, and a
# limit on an inner pin is dropped without a message. The 80% share of each
# Liberty pin limit is therefore held by the flow's repair_design
# -cap_margin 20, and sign-off's electrical check sees the full limits.
