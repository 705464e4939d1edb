yosys -import

set top $::env(TOP)
set out $::env(FLOW_DIR)
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# LIBRARIES
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $::env(SYNTH_LIBS) {
    lappend liberty -liberty $lib
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(SYNTH_LIBS) {*}$::env(MACRO_LIBS)

# ELABORATION
set blackboxes {}
foreach macro $::env(MACRO_NAMES) {
    lappend blackboxes --blackboxed-module $macro
}
read_slang -D SYNTHESIS --top $top --keep-hierarchy --compat=vcs --ignore-assertions \
    {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
# The unit count run keeps the hierarchy, so that its statistics come per
# module. The netlist run is flat.
set flatten [expr {$::env(SYNTH_UNITS) ? "" : "-flatten"}]
synth {*}$flatten -top $top -noabc -run :fine \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -noabc -run fine:check
opt -purge

# Split buses and name every register after the net it drives, so that
# registers keep their RTL names through mapping.
splitnets
yosys rename -wire t:*DFF*

# CLOCK GATES
# Gates are inferred on the wrapper's ICG with SE tied low. The netlist step
# sizes each gate to its group and moves SE onto scan_enable.
clockgate -pos $::env(ICG_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(ICG_MIN_GROUP)

# FLIP-FLOPS
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt

setundef -zero

# LOGIC MAPPING
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $::env(ABC_DELAY_PS) {*}$liberty {*}$dont_use

# CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
opt_clean -purge

# REPORTS
set stat_libs $liberty
foreach lib $::env(MACRO_LIBS) {
    lappend stat_libs -liberty $lib
}
if {$::env(SYNTH_UNITS)} {
    tee -o $reports/synth_units.txt stat -top $top {*}$stat_libs
    exit
}
tee -o $reports/synth_check.txt check -mapped
tee -o $reports/synth_stat.txt stat {*}$stat_libs

set vt_report [open $reports/synth_vt.txt w]
set cells [llength [tee -q -s result.string select -list t:*_ASAP7_75t_*]]
foreach vt {L R SL} {
    set count [llength [tee -q -s result.string select -list t:*_ASAP7_75t_$vt]]
    puts $vt_report [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
close $vt_report

check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
