read_db $::env(IN)

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Nothing runs on M6 or M7 but the via stacks from M5 to M8, which keeps
# both layers for the clock trunks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 0.4 -pitch 10.8 -offset 2.0
# M9 runs at half the M8 pitch. The wheel's current meets the M8 rows
# between two M9 pins 10.8 um apart, and that M8 carried 5 of its 12.7 mV.
add_pdn_stripe -grid core -layer M9 -width 0.48 -spacing 0.4 -pitch 5.4 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stock via arrays put V6 cuts 34 nm apart where the deck asks 45.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9}

# MACRO GRID
# M5 straps cross the macros' M4 supply bars and join the M8 mesh above.
define_pdn_grid -name macros -macro -cells {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} \
    -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.08 0.08}

pdngen

write_db $::env(OUT)
