# LIBERTY
foreach lib [concat $::env(LIBS_$::env(SIGNOFF_CORNER)) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

read_db $::env(IN)

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform leaves M8 and M9 without resistance; these are the
# extraction rules' values, which the drop analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CELLS
# SLVT stays out of repair, so its share stays near what synthesis chose.
# The global route and ECO stages free it for the setup paths left over.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

read_sdc $::env(SDC_FUNC)

# A fanout limit of the flow's own makes repair build trees, not chains, on
# nets without timing such as scan_enable.
set_max_fanout $::env(MAX_FANOUT) [current_design]

# The flow leaves scan_enable free, so that repair buffers its net and the
# shift paths through SI are timed too. Sign-off holds it by case analysis.
unset_case_analysis [get_ports scan_enable]
