BUILD   ?= build
CONFIG  ?= signoff/credit_pacer.toml
SIGNOFF ?= signoff
JOBS    ?= 8

include flow/flow.mk

.PHONY: test bench mutants coverage model-test xcheck early check-floorplan lanes signoff clean

# CONTINUOUS INTEGRATION
test: bench mutants model-test xcheck lanes place early check-floorplan

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench -j $(JOBS)

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(BUILD)/signoff/mutants -j $(JOBS)

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(BUILD)/signoff/coverage -j $(JOBS)

model-test:
	python3 -m unittest discover -s model
	python3 model/make_vectors.py --check

xcheck:
	bash tests/xcheck/run.sh

lanes:
	bash tests/lanes/run.sh $(BUILD)/lanes

# LAYOUT BEFORE ROUTING
early: $(FLOW_BUILD)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/3_place.odb --out $(BUILD)/signoff/early -j $(JOBS)

check-floorplan: $(FLOW_BUILD)/3_place.odb
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/3_place.odb

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/lanes
