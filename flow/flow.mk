FLOW_DIR ?= build/flow
FLOW_LOGS := $(FLOW_DIR)/logs
export FLOW_DIR
export TOP := credit_pacer

OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON_EXE ?= python3
FLOW_THREADS ?= 4
export FLOW_THREADS

# DESIGN SOURCES
DESIGN_JSON ?= design.json
export RTL_FILES := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

# KIT
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
export MACRO_NAMES := fakeram7_256x32 fakeram_256x64 fakeregfile_128x64

export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(foreach m,$(MACRO_NAMES),$(LEF_DIR)/$(m).lef)
export MACRO_LIBS := $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)

# Low Vt first: synthesis maps the flops onto it.
VT_NAMES := LVT RVT SLVT
corner_libs = $(foreach vt,$(VT_NAMES), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
export LIBS_SS := $(call corner_libs,SS)
export LIBS_TT := $(call corner_libs,TT)
export LIBS_FF := $(call corner_libs,FF)

# SYNTHESIS
export SYNTH_LIBS := $(LIBS_SS)
export DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
export ICG_CELL := ICGx1_ASAP7_75t_R
export ICG_MIN_GROUP := 8
# Yosys puts -D only into the {D} of an inline script. The speed script is a
# file without {D}, so this value does not reach ABC, which maps by logic levels.
export ABC_DELAY_PS := 1000
export TIEHI_CELL := TIEHIx1_ASAP7_75t_L H
export TIELO_CELL := TIELOx1_ASAP7_75t_L L

# FLOORPLAN
export TARGET_UTILIZATION := 0.56
export ASPECT_RATIO := 1.5
export CORE_OUTLINE := 171.396 113.670
export SYNC_FIRST_STAGE := (^|[./])stage1(\W|$$)
export SCAN_CHAINS := 8

# ROUTING
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# TIMING
export SDC_FUNC := constraints/func.sdc
export SDC_SHIFT := constraints/shift.sdc
export SIGNOFF_CORNER := SS
export SIGNOFF_ROLE := slow
export CAP_MARGIN := 20
export SLEW_MARGIN := 10
export SETUP_MARGIN := 20
export HOLD_MARGIN := 5
export MAX_FANOUT := 24
export PLACE_DENSITY := 0.64
# Release 1.5's flops, by register name, are where global placement starts.
export PLACEMENT_SEED := flow/placement_seed.txt

FLOW_PYTHON = $(OPENROAD) -python -exit
FLOW_TCL = $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS)

# STAGES
# Each stage depends on its stamp, which changes only with the content of the
# stage's scripts, sources and settings.
STAMPS := $(FLOW_DIR)/stamps
STAMP = @$(PYTHON_EXE) flow/stamp.py $@
LIBRARY_SETTINGS := env:LIBS_SS env:MACRO_LIBS env:MIN_ROUTING_LAYER env:MAX_ROUTING_LAYER env:SDC_FUNC \
    env:SIGNOFF_CORNER env:SIGNOFF_ROLE env:MAX_FANOUT flow/libraries.tcl $(SDC_FUNC) constraints/longlife.tcl

$(FLOW_LOGS):
	mkdir -p $@ $(FLOW_DIR)/reports

# The RTL files stand for design.json, whose other sections synthesis never
# reads, so a change of the testbench's runs does not rebuild the layout.
$(STAMPS)/synth: FORCE
	$(STAMP) flow/synth.tcl $(RTL_FILES) env:SYNTH_LIBS env:DFF_LIB env:DONT_USE_CELLS \
	    env:ICG_CELL env:ICG_MIN_GROUP env:ABC_DELAY_PS env:TIEHI_CELL env:TIELO_CELL env:MACRO_LIBS

$(STAMPS)/netlist: FORCE
	$(STAMP) flow/netlist.py env:TECH_LEF env:CELL_LEFS env:MACRO_LEFS

$(STAMPS)/floorplan: FORCE
	$(STAMP) flow/floorplan.py env:TARGET_UTILIZATION env:ASPECT_RATIO env:CORE_OUTLINE

$(STAMPS)/pdn: FORCE
	$(STAMP) flow/pdn.tcl

$(STAMPS)/global_place: FORCE
	$(STAMP) flow/global_place.tcl env:PLACE_DENSITY env:PLACEMENT_SEED $(PLACEMENT_SEED) $(LIBRARY_SETTINGS)

$(STAMPS)/spares: FORCE
	$(STAMP) flow/spares.py

$(STAMPS)/scan: FORCE
	$(STAMP) flow/scan_stitch.py env:SYNC_FIRST_STAGE env:SCAN_CHAINS

$(STAMPS)/detail_place: FORCE
	$(STAMP) flow/detail_place.tcl env:CAP_MARGIN env:SLEW_MARGIN env:SETUP_MARGIN $(LIBRARY_SETTINGS)

$(FLOW_DIR)/1_synth.v: $(STAMPS)/synth | $(FLOW_LOGS)
	SYNTH_UNITS=0 $(YOSYS) -c flow/synth.tcl -l $(FLOW_LOGS)/1_synth.log > /dev/null

$(FLOW_DIR)/reports/synth_units.txt: $(STAMPS)/synth | $(FLOW_LOGS)
	SYNTH_UNITS=1 $(YOSYS) -c flow/synth.tcl -l $(FLOW_LOGS)/1_synth_units.log > /dev/null

$(FLOW_DIR)/2_1_netlist.odb: $(STAMPS)/netlist $(FLOW_DIR)/1_synth.v | $(FLOW_LOGS)
	$(FLOW_PYTHON) flow/netlist.py $(FLOW_DIR)/1_synth.v $@ > $(FLOW_LOGS)/2_1_netlist.log 2>&1 || (tail -20 $(FLOW_LOGS)/2_1_netlist.log; exit 1)

$(FLOW_DIR)/2_2_floorplan.odb: $(STAMPS)/floorplan $(FLOW_DIR)/2_1_netlist.odb | $(FLOW_LOGS)
	$(FLOW_PYTHON) flow/floorplan.py $(FLOW_DIR)/2_1_netlist.odb $@ > $(FLOW_LOGS)/2_2_floorplan.log 2>&1 || (tail -20 $(FLOW_LOGS)/2_2_floorplan.log; exit 1)

$(FLOW_DIR)/2_3_pdn.odb: $(STAMPS)/pdn $(FLOW_DIR)/2_2_floorplan.odb | $(FLOW_LOGS)
	IN=$(FLOW_DIR)/2_2_floorplan.odb OUT=$@ $(FLOW_TCL) flow/pdn.tcl > $(FLOW_LOGS)/2_3_pdn.log 2>&1 || (tail -20 $(FLOW_LOGS)/2_3_pdn.log; exit 1)

$(FLOW_DIR)/3_1_global_place.odb: $(STAMPS)/global_place $(FLOW_DIR)/2_3_pdn.odb | $(FLOW_LOGS)
	IN=$(FLOW_DIR)/2_3_pdn.odb OUT=$@ $(FLOW_TCL) flow/global_place.tcl > $(FLOW_LOGS)/3_1_global_place.log 2>&1 || (tail -20 $(FLOW_LOGS)/3_1_global_place.log; exit 1)

# Spare groups are fixed before legalization, so the placed cells make way
# for them, and before the tree, which takes their flops as sinks.
$(FLOW_DIR)/3_2_spares.odb: $(STAMPS)/spares $(FLOW_DIR)/3_1_global_place.odb | $(FLOW_LOGS)
	$(FLOW_PYTHON) flow/spares.py $(FLOW_DIR)/3_1_global_place.odb $@ > $(FLOW_LOGS)/3_2_spares.log 2>&1 || (tail -20 $(FLOW_LOGS)/3_2_spares.log; exit 1)

$(FLOW_DIR)/3_3_scan.odb: $(STAMPS)/scan $(FLOW_DIR)/3_2_spares.odb | $(FLOW_LOGS)
	$(FLOW_PYTHON) flow/scan_stitch.py $(FLOW_DIR)/3_2_spares.odb $@ > $(FLOW_LOGS)/3_3_scan.log 2>&1 || (tail -20 $(FLOW_LOGS)/3_3_scan.log; exit 1)

$(FLOW_DIR)/3_place.odb: $(STAMPS)/detail_place $(FLOW_DIR)/3_3_scan.odb | $(FLOW_LOGS)
	IN=$(FLOW_DIR)/3_3_scan.odb OUT=$@ $(FLOW_TCL) flow/detail_place.tcl > $(FLOW_LOGS)/3_4_detail_place.log 2>&1 || (tail -20 $(FLOW_LOGS)/3_4_detail_place.log; exit 1)

# TARGETS
.PHONY: synth synth-units floorplan pdn place check-floorplan check-unit-regions placement-seed flow-tcl clean-flow FORCE
synth: $(FLOW_DIR)/1_synth.v
synth-units: $(FLOW_DIR)/reports/synth_units.txt
floorplan: $(FLOW_DIR)/2_2_floorplan.odb
pdn: $(FLOW_DIR)/2_3_pdn.odb
place: $(FLOW_DIR)/3_place.odb

check-floorplan: $(FLOW_DIR)/3_place.odb
	$(FLOW_PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/2_2_floorplan.odb

# Flops of each unit outside its floorplan region, on DB (by default the
# placed design). A netlist change is checked here before it goes further.
check-unit-regions:
	$(FLOW_PYTHON) scripts/check_unit_regions.py $(or $(DB),$(FLOW_DIR)/3_place.odb)

# A later base can start from another release's placement, with a seed made
# from that release's global placement, for example SEED_DB=.../3_1_global_place.odb
# SEED_ORIGIN="release 2.0's global placement".
placement-seed:
	$(FLOW_PYTHON) flow/placement_seed.py $(SEED_DB) $(PLACEMENT_SEED) "$(SEED_ORIGIN)"

# SCRIPT on a stage database DB, with the stage's libraries and SDC
flow-tcl:
	IN=$(DB) $(FLOW_TCL) $(SCRIPT)

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:

# CLOCK TREE AND ROUTING
# These stages run on a fixed eight threads, so that their results repeat.
PNR_THREADS := 8
PNR_TCL = $(OPENROAD) -exit -no_init -threads $(PNR_THREADS)
CORNER_SETTINGS := env:LIBS_SS env:LIBS_FF env:MACRO_LIBS env:SDC_FUNC env:SIGNOFF_CORNER env:SIGNOFF_ROLE \
    env:MAX_FANOUT flow/corners.tcl $(SDC_FUNC) constraints/longlife.tcl

export CLOCK_TREE_LEVELS := 6

$(STAMPS)/clock_tree: FORCE
	$(STAMP) flow/clock_tree.py env:CLOCK_TREE_LEVELS

$(STAMPS)/cts: FORCE
	$(STAMP) flow/cts.tcl flow/clock_nets.tcl flow/repair.tcl env:SLEW_MARGIN env:CAP_MARGIN env:HOLD_MARGIN $(CORNER_SETTINGS)

$(FLOW_DIR)/4_1_tree.odb: $(STAMPS)/clock_tree $(FLOW_DIR)/3_place.odb | $(FLOW_LOGS)
	$(FLOW_PYTHON) flow/clock_tree.py $(FLOW_DIR)/3_place.odb $@ > $(FLOW_LOGS)/4_1_tree.log 2>&1 || (tail -20 $(FLOW_LOGS)/4_1_tree.log; exit 1)

$(FLOW_DIR)/4_cts.odb: $(STAMPS)/cts $(FLOW_DIR)/4_1_tree.odb | $(FLOW_LOGS)
	IN=$(FLOW_DIR)/4_1_tree.odb OUT=$@ $(PNR_TCL) flow/cts.tcl > $(FLOW_LOGS)/4_2_cts.log 2>&1 || (tail -20 $(FLOW_LOGS)/4_2_cts.log; exit 1)

.PHONY: cts
cts: $(FLOW_DIR)/4_cts.odb

$(STAMPS)/global_route: FORCE
	$(STAMP) flow/global_route.tcl flow/clock_nets.tcl flow/repair.tcl env:SLEW_MARGIN env:SETUP_MARGIN env:CAP_MARGIN env:HOLD_MARGIN \
	    $(CORNER_SETTINGS)

$(STAMPS)/route: FORCE
	$(STAMP) flow/route.tcl flow/clock_nets.tcl $(LIBRARY_SETTINGS)

$(STAMPS)/trunks: FORCE
	$(STAMP) flow/trunks.tcl flow/clock_nets.tcl $(LIBRARY_SETTINGS)

export ECO_SLEW_MARGIN := 15
export ECO_SETUP_MARGIN := 30
export ECO_HOLD_MARGIN := 9

$(STAMPS)/eco: FORCE
	$(STAMP) flow/eco.tcl flow/clock_nets.tcl flow/repair.tcl env:ECO_SLEW_MARGIN env:ECO_SETUP_MARGIN env:CAP_MARGIN \
	    env:ECO_HOLD_MARGIN $(CORNER_SETTINGS)

$(FLOW_DIR)/5_1_trunks.odb: $(STAMPS)/trunks $(FLOW_DIR)/4_cts.odb | $(FLOW_LOGS)
	IN=$(FLOW_DIR)/4_cts.odb OUT=$@ $(PNR_TCL) flow/trunks.tcl > $(FLOW_LOGS)/5_1_trunks.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_1_trunks.log; exit 1)

$(FLOW_DIR)/5_2_global_route.odb: $(STAMPS)/global_route $(FLOW_DIR)/5_1_trunks.odb | $(FLOW_LOGS)
	IN=$(FLOW_DIR)/5_1_trunks.odb OUT=$@ $(PNR_TCL) flow/global_route.tcl > $(FLOW_LOGS)/5_2_global_route.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_2_global_route.log; exit 1)

# Hold in shift mode, in a session of its own, since a session holds the
# constraints of one mode.
$(STAMPS)/shift_hold: FORCE
	$(STAMP) flow/shift_hold.tcl flow/clock_nets.tcl flow/repair.tcl env:SDC_SHIFT $(SDC_SHIFT) env:HOLD_MARGIN $(CORNER_SETTINGS)

$(FLOW_DIR)/5_2_shift_hold.odb: $(STAMPS)/shift_hold $(FLOW_DIR)/5_2_global_route.odb | $(FLOW_LOGS)
	FLOW_MODE=shift IN=$(FLOW_DIR)/5_2_global_route.odb OUT=$@ $(PNR_TCL) flow/shift_hold.tcl > $(FLOW_LOGS)/5_2_shift_hold.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_2_shift_hold.log; exit 1)

$(FLOW_DIR)/5_3_route.odb: $(STAMPS)/route $(FLOW_DIR)/5_2_shift_hold.odb | $(FLOW_LOGS)
	IN=$(FLOW_DIR)/5_2_shift_hold.odb OUT=$@ $(PNR_TCL) flow/route.tcl > $(FLOW_LOGS)/5_3_route.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_3_route.log; exit 1)

# The ECO stage repairs slew, setup and hold on the extracted routed design,
# in two function rounds with a shift round between them.
$(FLOW_DIR)/5_4_eco.odb: $(STAMPS)/eco $(FLOW_DIR)/5_3_route.odb | $(FLOW_LOGS)
	IN=$(FLOW_DIR)/5_3_route.odb OUT=$@ $(PNR_TCL) flow/eco.tcl > $(FLOW_LOGS)/5_4_eco.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_4_eco.log; exit 1)

# Between the two function rounds, a round on the shift constraints repairs
# hold alone, and the second function round times its buffers again.
$(FLOW_DIR)/5_4_shift_hold.odb: $(STAMPS)/eco $(STAMPS)/shift_hold $(FLOW_DIR)/5_4_eco.odb | $(FLOW_LOGS)
	FLOW_MODE=shift IN=$(FLOW_DIR)/5_4_eco.odb OUT=$@ $(PNR_TCL) flow/eco.tcl > $(FLOW_LOGS)/5_4_shift_hold.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_4_shift_hold.log; exit 1)

$(FLOW_DIR)/5_5_eco.odb: $(STAMPS)/eco $(FLOW_DIR)/5_4_shift_hold.odb | $(FLOW_LOGS)
	IN=$(FLOW_DIR)/5_4_shift_hold.odb OUT=$@ $(PNR_TCL) flow/eco.tcl > $(FLOW_LOGS)/5_5_eco.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_5_eco.log; exit 1)

# The last function round repairs slew on estimates, and its own route can
# leave a data net over the limit. The slew round reads the extracted wires
# of that route and mends only such nets, with a margin.
export ROUTED_SLEW_MARGIN := 10

$(STAMPS)/slew: FORCE
	$(STAMP) flow/eco.tcl flow/clock_nets.tcl flow/repair.tcl env:ROUTED_SLEW_MARGIN $(CORNER_SETTINGS)

$(FLOW_DIR)/5_6_slew.odb: $(STAMPS)/slew $(FLOW_DIR)/5_5_eco.odb | $(FLOW_LOGS)
	FLOW_MODE=slew IN=$(FLOW_DIR)/5_5_eco.odb OUT=$@ $(PNR_TCL) flow/eco.tcl > $(FLOW_LOGS)/5_6_slew.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_6_slew.log; exit 1)

# Trunks that the routing stage or the ECO took off M6 and M7 are routed
# again, one in each session, behind a fence of M2 to M5 over their own span.
# TRUNK_PLUGS=1 also closes the tracks that the fence leaves open beside
# other nets' wires (run r29); it is on from releases 1.5 and 1.6.
# Releases 1.3 and 1.4 are built with TRUNK_PLUGS=0 on the command line.
export TRUNK_PLUGS := 1

$(STAMPS)/trunk_repair: FORCE
	$(STAMP) flow/trunk_repair.tcl flow/clock_nets.tcl scripts/check_clock_trunks.py env:TRUNK_PLUGS $(LIBRARY_SETTINGS)

$(FLOW_DIR)/5_7_trunk_repair.odb: $(STAMPS)/trunk_repair $(FLOW_DIR)/5_6_slew.odb | $(FLOW_LOGS)
	IN=$(FLOW_DIR)/5_6_slew.odb OUT=$@ $(PNR_TCL) flow/trunk_repair.tcl > $(FLOW_LOGS)/5_7_trunk_repair.log 2>&1 || (tail -20 $(FLOW_LOGS)/5_7_trunk_repair.log; exit 1)

.PHONY: global-route route eco slew trunk-repair
trunk-repair: $(FLOW_DIR)/5_7_trunk_repair.odb
global-route: $(FLOW_DIR)/5_2_global_route.odb
route: $(FLOW_DIR)/5_3_route.odb
eco: $(FLOW_DIR)/5_5_eco.odb
slew: $(FLOW_DIR)/5_6_slew.odb

# FINAL DATABASE AND GDS
export CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*

$(STAMPS)/final: FORCE
	$(STAMP) flow/final.tcl flow/clock_nets.tcl $(CORNER_SETTINGS)

$(STAMPS)/gds: FORCE
	$(STAMP) flow/gds.py env:TECH_LEF env:CELL_LEFS env:MACRO_LEFS env:CELL_GDS

$(FLOW_DIR)/6_1_final.odb: $(STAMPS)/final $(FLOW_DIR)/5_7_trunk_repair.odb | $(FLOW_LOGS)
	IN=$(FLOW_DIR)/5_7_trunk_repair.odb OUT=$@ $(PNR_TCL) flow/final.tcl > $(FLOW_LOGS)/6_1_final.log 2>&1 || (tail -20 $(FLOW_LOGS)/6_1_final.log; exit 1)

# The last setup misses are mended by moving logic cells of the failing
# paths to SLVT on the final route. An SLVT cell has the outline and pins of
# its twin, so the wires and the final extraction stand.
export SWAP_SETUP_MARGIN := 5

$(STAMPS)/vt_swap: FORCE
	$(STAMP) flow/vt_swap.tcl flow/clock_nets.tcl flow/repair.tcl env:SWAP_SETUP_MARGIN env:ECO_HOLD_MARGIN $(CORNER_SETTINGS)

$(FLOW_DIR)/final.odb: $(STAMPS)/vt_swap $(FLOW_DIR)/6_1_final.odb | $(FLOW_LOGS)
	IN=$(FLOW_DIR)/6_1_final.odb SPEF=$(FLOW_DIR)/6_1_final.spef OUT=$@ $(FLOW_TCL) flow/vt_swap.tcl > $(FLOW_LOGS)/6_2_vt_swap.log 2>&1 || (tail -20 $(FLOW_LOGS)/6_2_vt_swap.log; exit 1)
	cp $(FLOW_DIR)/6_1_final.spef $(FLOW_DIR)/final.spef

$(FLOW_DIR)/final.gds: $(STAMPS)/gds $(FLOW_DIR)/final.odb | $(FLOW_LOGS)
	klayout -zz -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$@ -rd top=$(TOP) -rd platform=$(PLATFORM_DIR) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cell_gds="$(CELL_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	    -r flow/gds.py > $(FLOW_LOGS)/6_2_gds.log 2>&1 || (tail -20 $(FLOW_LOGS)/6_2_gds.log; exit 1)

.PHONY: final gds
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

# HAND-OFF VIEWS
# Each timing model has a session of its own, with that corner's libraries
# and the role longlife.tcl takes for it.
VIEWS := $(FLOW_DIR)/views
ROLE_SS := slow
ROLE_TT := typical
ROLE_FF := fast
VIEW_DB = IN=$(FLOW_DIR)/final.odb SPEF=$(FLOW_DIR)/final.spef VIEWS_DIR=$(VIEWS)

$(STAMPS)/views: FORCE
	$(STAMP) flow/views.tcl flow/derate_model.py env:LIBS_SS env:LIBS_TT env:LIBS_FF env:MACRO_LIBS env:SDC_FUNC \
	    env:SIGNOFF_CORNER env:SIGNOFF_ROLE $(SDC_FUNC) constraints/longlife.tcl

$(STAMPS)/pin_order: FORCE
	$(STAMP) flow/pin_order.py

$(STAMPS)/spare_map: FORCE
	$(STAMP) flow/spare_map.py

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).sdc &: $(STAMPS)/views $(FLOW_DIR)/final.odb | $(FLOW_LOGS)
	mkdir -p $(VIEWS)
	VIEW=layout $(VIEW_DB) $(FLOW_TCL) flow/views.tcl > $(FLOW_LOGS)/7_views.log 2>&1 || (tail -20 $(FLOW_LOGS)/7_views.log; exit 1)

# A model is made in three steps: the block's derated figures and the plain
# model in OpenROAD, the plain model in a reference top in OpenSTA, then
# flow/derate_model.py writes the late and early views. The early pattern
# comes first, so that make takes SS, not SS_early, as the corner.
MODEL_CORNERS := SS TT FF
MODELS := $(foreach corner,$(MODEL_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner)_early.lib)
STA ?= sta
MODEL_LOG = $(FLOW_LOGS)/7_model_$*.log

$(VIEWS)/$(TOP)_%_early.lib $(VIEWS)/$(TOP)_%.lib: $(STAMPS)/views $(FLOW_DIR)/final.odb | $(FLOW_LOGS)
	mkdir -p $(VIEWS)
	VIEW=model SIGNOFF_CORNER=$* SIGNOFF_ROLE=$(ROLE_$*) $(VIEW_DB) $(FLOW_TCL) flow/views.tcl \
	    > $(MODEL_LOG) 2>&1 || (tail -20 $(MODEL_LOG); exit 1)
	VIEW=reference SIGNOFF_CORNER=$* VIEWS_DIR=$(VIEWS) $(STA) -no_splash -exit flow/views.tcl \
	    >> $(MODEL_LOG) 2>&1 || (tail -20 $(MODEL_LOG); exit 1)
	$(PYTHON_EXE) flow/derate_model.py $(VIEWS)/$(TOP)_$*.plain.lib $(VIEWS)/$(TOP)_$*.block $(VIEWS)/$(TOP)_$*.reference \
	    constraints/longlife.tcl $* $(VIEWS)/$(TOP)_$*.lib $(VIEWS)/$(TOP)_$*_early.lib \
	    >> $(MODEL_LOG) 2>&1 || (tail -5 $(MODEL_LOG); exit 1)

$(VIEWS)/$(TOP).spef: $(FLOW_DIR)/final.odb
	mkdir -p $(VIEWS)
	cp $(FLOW_DIR)/final.spef $@

$(VIEWS)/$(TOP).gds: $(FLOW_DIR)/final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).pins: $(STAMPS)/pin_order $(FLOW_DIR)/final.odb | $(FLOW_LOGS)
	mkdir -p $(VIEWS)
	$(FLOW_PYTHON) flow/pin_order.py $(FLOW_DIR)/final.odb $@ > $(FLOW_LOGS)/7_pins.log 2>&1 || (tail -20 $(FLOW_LOGS)/7_pins.log; exit 1)

$(VIEWS)/$(TOP).spares: $(STAMPS)/spare_map $(FLOW_DIR)/final.odb | $(FLOW_LOGS)
	mkdir -p $(VIEWS)
	$(FLOW_PYTHON) flow/spare_map.py $(FLOW_DIR)/final.odb $@ > $(FLOW_LOGS)/7_spares.log 2>&1 || (tail -20 $(FLOW_LOGS)/7_spares.log; exit 1)

.PHONY: views models check-model
views: $(addprefix $(VIEWS)/$(TOP),.gds .lef .v .sdc .spef .pins .spares) $(MODELS)
models: $(MODELS)

# Every arc of the models against the block's own timing on the final
# database, one corner at a time. It builds nothing, so a missing model fails.
MODEL_CHECK_WORK ?= $(FLOW_DIR)/checks
check-model:
	IN=$(FLOW_DIR)/final.odb SPEF=$(FLOW_DIR)/final.spef VIEWS_DIR=$(VIEWS) CHECK_WORK=$(MODEL_CHECK_WORK) STA=$(STA) \
	    $(FLOW_TCL) scripts/check_model.tcl
