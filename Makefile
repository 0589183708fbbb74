# Fecamp-HLE: model, bench, flow and sign-off

PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/fecamp_hle.toml
JOBS    ?= 8

# Flow (OpenROAD-flow-scripts)
# DFFHQx4 has no scan twin, so it is barred here: the platform resets DONT_USE_CELLS.
FLOW_RESULTS := build/flow/results/asap7/fecamp_hle/base
FLOW_MAKE = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/build/flow FLOW_VARIANT=base NUM_CORES=$(JOBS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

.PHONY: test model-test cases bench synth floorplan place-gp place early check-floorplan flow-clean

# The test command of continuous integration
test: model-test bench place-gp early check-floorplan

# Reference model
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

cases:
	$(PYTHON) model/make_cases.py

# Bench on RTL, coverage and mutants
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(JOBS)

# Flow stages
synth:
	$(FLOW_MAKE) synth

floorplan:
	$(FLOW_MAKE) floorplan

place-gp:
	$(FLOW_MAKE) $(CURDIR)/$(FLOW_RESULTS)/3_3_place_gp.odb

place:
	$(FLOW_MAKE) place

# Constraints and taps on the placed database
early: place-gp
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early -j $(JOBS)

# Floorplan and scan targets that sign-off does not measure
check-floorplan: place-gp
	CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb openroad -no_init -exit flow/check_floorplan.tcl

flow-clean:
	rm -rf build/flow/results build/flow/logs build/flow/objects build/flow/reports
