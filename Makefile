# Fecamp-HLE: model, bench, flow and sign-off

PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/fecamp_hle.toml
JOBS    ?= 8

# Flow (OpenROAD-flow-scripts)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
# DFFHQx4 has no scan twin, so it is barred here: the platform resets DONT_USE_CELLS.
FLOW_RESULTS := build/flow/results/asap7/fecamp_hle/base
FLOW_MAKE = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/build/flow FLOW_VARIANT=base NUM_CORES=$(JOBS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*" \
	$(addprefix -o $(CURDIR)/,$(FLOW_INPUTS))

# Stages are redone when their inputs' content changes, not their dates: the
# inputs are hidden from the flow's own date checks, and a changed hash clears
# every stage.
FLOW_INPUTS := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	$(wildcard constraints/*.sdc) $(wildcard flow/*)
FLOW_STAMP  := build/flow/inputs.sha

.PHONY: test model-test cases bench synth floorplan place-gp place image early check-floorplan flow-clean flow-inputs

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
flow-inputs:
	@mkdir -p build/flow
	@sha256sum $(FLOW_INPUTS) > $(FLOW_STAMP).new
	@if cmp -s $(FLOW_STAMP).new $(FLOW_STAMP); then rm $(FLOW_STAMP).new; else \
	  echo "Flow inputs changed: clearing results, logs, objects and reports"; \
	  rm -rf build/flow/results build/flow/logs build/flow/objects build/flow/reports; \
	  mv $(FLOW_STAMP).new $(FLOW_STAMP); fi

synth: flow-inputs
	$(FLOW_MAKE) synth

floorplan: flow-inputs
	$(FLOW_MAKE) floorplan

place-gp: flow-inputs
	$(FLOW_MAKE) $(CURDIR)/$(FLOW_RESULTS)/3_3_place_gp.odb

# Placement ends with the flow's placement-stage timing repair (3_6_place_repair_timing.odb)
place: flow-inputs
	$(FLOW_MAKE) place place_repair_timing

# Picture of the placed design for runs/
image:
	ODB=$(FLOW_RESULTS)/3_6_place_repair_timing.odb PNG=runs/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/layout_image.tcl

# Constraints and taps on the placed database
early: place-gp
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early -j $(JOBS)

# Floorplan and scan targets that sign-off does not measure
check-floorplan: place-gp
	CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb openroad -no_init -exit flow/check_floorplan.tcl

flow-clean:
	rm -rf build/flow/results build/flow/logs build/flow/objects build/flow/reports
