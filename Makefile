BUILD   ?= build
CONFIG  ?= signoff/credit_pacer.toml
SIGNOFF ?= signoff
JOBS    ?= 8

include flow/flow.mk
include eco/eco.mk

.PHONY: test bench mutants coverage pick-checks model-test xcheck early lanes residual regs-skip clean

# CONTINUOUS INTEGRATION
# The flow to placement runs beside the simulations, which keeps CI near
# 20 minutes. Each half stops at its first failure, and test fails if
# either does.
test:
	$(MAKE) -j2 test-function test-layout

.PHONY: test-function test-layout
test-function:
	$(MAKE) bench coverage mutants pick-checks model-test xcheck lanes residual regs-skip

test-layout:
	$(MAKE) place early check-floorplan

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench -j $(JOBS)

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(BUILD)/signoff/mutants -j $(JOBS)

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(BUILD)/signoff/coverage -j $(JOBS)

# The pick checks are bound into the grant path, which sign-off's bench
# may not reach, so they run in a build of their own. Verilator finds the
# model of the SRAM wrappers' clock gate cell in the build's object folder,
# since the bench's build script names no cell models but the tie cells.
pick-checks:
	mkdir -p $(BUILD)/pick_checks/obj
	cp tests/scan/icg.v $(BUILD)/pick_checks/obj/ICGx1_ASAP7_75t_R.v
	bash tb/pick_checks.sh $(BUILD)/pick_checks

model-test:
	python3 -m unittest discover -s model
	python3 model/make_vectors.py --check

xcheck:
	bash tests/xcheck/run.sh

lanes:
	bash tests/lanes/run.sh $(BUILD)/lanes

residual:
	bash tests/residual/run.sh $(BUILD)/residual

regs-skip:
	bash tests/regs_skip/run.sh $(BUILD)/regs_skip

# LAYOUT BEFORE ROUTING
early: $(FLOW_DIR)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/3_place.odb --out $(BUILD)/signoff/early -j $(JOBS)

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/lanes $(BUILD)/eco

# LAYOUT TARGETS THAT SIGN-OFF DOES NOT MEASURE
CHECK_DB        ?= $(FLOW_DIR)/final.odb
CHECK_SPEF      ?= $(FLOW_DIR)/final.spef
CHECK_FLOORPLAN ?= $(FLOW_DIR)/2_2_floorplan.odb

.PHONY: check-clock-slew check-trunks check-targets scan-test layout-checks check-top
check-clock-slew:
	IN=$(CHECK_DB) SPEF=$(CHECK_SPEF) $(FLOW_TCL) scripts/check_clock_slew.tcl

check-trunks:
	$(FLOW_PYTHON) scripts/check_clock_trunks.py $(CHECK_DB)

check-targets:
	IN=$(CHECK_DB) SPEF=$(CHECK_SPEF) FLOORPLAN=$(CHECK_FLOORPLAN) $(FLOW_TCL) scripts/check_targets.tcl

scan-test:
	bash tests/scan/run.sh $(CHECK_DB)

layout-checks: check-clock-slew check-trunks check-targets scan-test

# Power of a sign-off run by SRAM, clock network, registers and the logic of
# each unit, on the activity of its workload
POWER_DIR ?= $(BUILD)/signoff/full/power
.PHONY: power-breakdown
power-breakdown:
	$(FLOW_PYTHON) scripts/power_breakdown.py $(POWER_DIR) $(CHECK_DB)

# HAND-OFF VIEWS AT THE TOP
# Two copies of the abstract, one mirrored, on the top's tracks, and the
# boundary timing of their models.
CHECK_VIEWS ?= $(VIEWS)
check-top:
	bash tests/top/run.sh $(CHECK_VIEWS) $(BUILD)/checks/top

# The margins of the models for a tool with one Liberty for each corner, and
# hold at the ports at FF. These read figures for the integration notes and
# fail only when they cannot read them. HANDOFF_PARASITICS=placement with an
# empty CHECK_SPEF tries a placed database on the placement estimate.
HANDOFF_WORK ?= $(BUILD)/checks/handoff
HANDOFF_PARASITICS ?= spef
.PHONY: handoff-figures
handoff-figures:
	mkdir -p $(HANDOFF_WORK)
	status=0; \
	$(PYTHON_EXE) scripts/liberty_margins.py $(CHECK_VIEWS) > $(HANDOFF_WORK)/liberty_margins.txt 2>&1 || status=1; \
	cat $(HANDOFF_WORK)/liberty_margins.txt; \
	IN=$(CHECK_DB) SPEF=$(CHECK_SPEF) PARASITICS=$(HANDOFF_PARASITICS) CHECK_WORK=$(HANDOFF_WORK) \
	    $(FLOW_TCL) scripts/port_hold.tcl > $(HANDOFF_WORK)/port_hold.txt 2>&1 || status=1; \
	cat $(HANDOFF_WORK)/port_hold.txt; \
	exit $$status

# SIGN-OFF
# Every stage is rebuilt from an empty flow folder to GDS and the hand-off
# views. The sign-off command and the project's own checks all run, even
# after a failure, and the make fails unless the command ends with SIGNOFF
# PASS and every own check passed. RECORD=--record renews runs/signoff.csv.
RECORD ?=
.PHONY: signoff
signoff:
	rm -rf $(FLOW_DIR) $(BUILD)/signoff/full
	$(MAKE) gds views
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(RECORD) --out $(BUILD)/signoff/full -j $(JOBS) | tee $(BUILD)/signoff_full.log; \
	tail -1 $(BUILD)/signoff_full.log | grep -Eq "^SIGNOFF PASS( |$$)" || status=1; \
	$(MAKE) -k layout-checks xcheck check-model check-top || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff: every check passed"; else echo "make signoff: FAILED"; fi; \
	exit $$status
