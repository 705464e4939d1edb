# METAL-ONLY CHANGES
# A metal-only change of the current base is a patch on the sources
# (ECO_PATCH), its gates on the base's spare cells (ECO_GATES) and a sign-off
# configuration with a [frozen] table of its own (ECO_CONFIG), all given on
# make's command line or set here. The patch is applied to a copy, whose
# synthesis is the reference of sign-off's equivalence check, and the gates
# are mapped onto the spares of the base's final database, which make builds
# first. Release 3.0 has no metal-only change yet. The change of releases
# 1.4 and 1.6 stays in eco/skip_seen/ (patch, gates and configuration), out
# of the build and CI. It applies only to the bases of releases 1.3 and 1.5,
# so it is run by make eco-signoff at the commits of the README's release
# table, where it stands at the paths that those commits' make expects.
ECO_DIR    := $(BUILD)/eco
ECO_SRC    := $(ECO_DIR)/src
ECO_FLOW   := $(ECO_DIR)/flow
ECO_SYNTH  := $(ECO_DIR)/synth
ECO_PATCH  ?=
ECO_GATES  ?=
ECO_COPY   := rtl tb model tests constraints flow scripts doc signoff design.json
ECO_CONFIG ?=
ECO_JOBS   ?= $(JOBS)

.PHONY: eco-given
eco-given:
	@if [ -z "$(ECO_PATCH)" ] || [ -z "$(ECO_GATES)" ] || [ -z "$(ECO_CONFIG)" ]; then \
	    echo "no metal-only change is given (ECO_PATCH, ECO_GATES, ECO_CONFIG)."; \
	    echo "Release 3.0 has none; releases 1.4 and 1.6 are built by make eco-signoff at the commits of the README's release table."; \
	    exit 1; \
	fi

.PHONY: eco-src eco-function eco-synth metal-eco eco-views eco-signoff

# PATCHED SOURCES
# Sign-off runs from the project's root, so the copy's design.json is
# written again with paths into the copy.
eco-src: eco-given
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -a $(ECO_COPY) $(ECO_SRC)/
	patch -p1 --fuzz=0 -d $(ECO_SRC) -i $(abspath $(ECO_PATCH))
	$(PYTHON_EXE) -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	    d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' $(ECO_SRC)/design.json $(ECO_SRC) $(ECO_DIR)/design.json

eco-function: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only design,bench,coverage,mutants -D eco=$(ECO_DIR) \
	    --out $(ECO_DIR)/signoff/function -j $(ECO_JOBS)

# REFERENCE NETLIST
eco-synth: eco-src
	mkdir -p $(ECO_SYNTH)/logs
	cd $(ECO_SRC) && FLOW_DIR=$(abspath $(ECO_SYNTH)) SYNTH_UNITS=0 $(YOSYS) -c flow/synth.tcl \
	    -l $(abspath $(ECO_SYNTH))/logs/1_synth.log > /dev/null

# METAL-ONLY CHANGE
# The stage maps the patch onto the nearest free spares, reconnects them,
# routes incrementally and extracts, then reports the new paths in each mode.
$(ECO_FLOW)/final.odb: $(FLOW_DIR)/final.odb $(ECO_GATES) flow/metal_eco.py flow/metal_eco.tcl | eco-given $(FLOW_LOGS)
	mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	FLOW_DIR=$(ECO_FLOW) FLOW_THREADS=$(PNR_THREADS) $(FLOW_PYTHON) flow/metal_eco.py $(FLOW_DIR)/final.odb $@ $(ECO_GATES) \
	    > $(ECO_FLOW)/logs/8_1_metal_eco.log 2>&1 || (tail -20 $(ECO_FLOW)/logs/8_1_metal_eco.log; exit 1)
	FLOW_DIR=$(ECO_FLOW) FLOW_MODE=shift IN=$@ SPEF=$(ECO_FLOW)/final.spef $(FLOW_TCL) flow/metal_eco.tcl \
	    > $(ECO_FLOW)/logs/8_2_metal_eco_shift.log 2>&1 || (tail -20 $(ECO_FLOW)/logs/8_2_metal_eco_shift.log; exit 1)

$(ECO_FLOW)/final.gds: $(STAMPS)/gds $(ECO_FLOW)/final.odb
	klayout -zz -rd def_file=$(ECO_FLOW)/final.def -rd gds_file=$@ -rd top=$(TOP) -rd platform=$(PLATFORM_DIR) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cell_gds="$(CELL_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	    -r flow/gds.py > $(ECO_FLOW)/logs/8_3_gds.log 2>&1 || (tail -20 $(ECO_FLOW)/logs/8_3_gds.log; exit 1)

metal-eco: $(ECO_FLOW)/final.gds

# The views are made by the same rules as the base's, on the ECO's
# database, which make must not rebuild from a flow of its own.
eco-views: metal-eco
	$(MAKE) FLOW_DIR=$(ECO_FLOW) -o $(ECO_FLOW)/final.odb -o $(ECO_FLOW)/final.gds views

# SIGN-OFF OF THE METAL-ONLY CHANGE
# The command with the frozen check against the base's database, and the
# project's own checks on the ECO's database and views.
eco-signoff: eco-given eco-synth eco-views
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) $(RECORD) -D eco=$(ECO_DIR) -D base=$(FLOW_DIR) --out $(BUILD)/signoff/eco \
	    -j $(JOBS) | tee $(BUILD)/signoff_eco.log; \
	tail -1 $(BUILD)/signoff_eco.log | grep -Eq "^SIGNOFF PASS( |$$)" || status=1; \
	$(MAKE) -k layout-checks check-top CHECK_DB=$(ECO_FLOW)/final.odb CHECK_SPEF=$(ECO_FLOW)/final.spef \
	    CHECK_FLOORPLAN=$(FLOW_DIR)/2_2_floorplan.odb CHECK_VIEWS=$(ECO_FLOW)/views SCAN_OUT=$(ECO_DIR)/checks/scan || status=1; \
	$(MAKE) check-model FLOW_DIR=$(ECO_FLOW) || status=1; \
	(cd $(ECO_SRC) && bash tests/xcheck/run.sh) || status=1; \
	if [ $$status -eq 0 ]; then echo "make eco-signoff: every check passed"; else echo "make eco-signoff: FAILED"; fi; \
	exit $$status
