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
# The engineering change reads the routed database, so its scripts are left
# out and only the change itself is redone when they change.
FLOW_INPUTS := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	$(wildcard constraints/*.sdc) $(filter-out flow/eco%,$(wildcard flow/*))
FLOW_STAMP  := build/flow/inputs.sha

.PHONY: test model-test cases bench synth floorplan place-gp place cts global-route route eco finish image final-image early check-floorplan \
	signoff signoff-run checks check-views bad-inputs views power-sources ir-estimate placed-power ir-estimate-placed flow-clean flow-inputs

.DELETE_ON_ERROR:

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

place: flow-inputs
	$(FLOW_MAKE) place

cts: flow-inputs
	$(FLOW_MAKE) cts

# Global route with its hold repair, where changes are judged before detailed routing
global-route: flow-inputs
	$(FLOW_MAKE) $(CURDIR)/$(FLOW_RESULTS)/5_1_grt.odb

route: flow-inputs
	$(FLOW_MAKE) route

# Engineering change on the routed database
# The change is a flow variant of its own: flow/eco.tcl reads the base
# variant's routed database and writes the eco variant's 6_1_fill.odb, from
# which the flow's final report and GDS are made as in any run.
ECO_RESULTS := build/flow/results/asap7/fecamp_hle/eco
ECO_MAKE = $(patsubst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(FLOW_MAKE))

eco: route
	$(MAKE) $(ECO_RESULTS)/6_1_fill.odb

# The change runs in two rounds, each in sessions of its own: the extraction
# of the routed database, the repair (round 1 also splits the clock nets that
# eco_clock_slew.tcl lists, in a session with the typical Liberty and the
# timer views of checks/timing_session.tcl; both rounds split each data net of
# more than 100 loads) and the routing. Round 2 repairs
# what round 1's extracted wires show. A last session swaps thresholds on the
# extracted wires of round 2, and one more raises the thresholds of cells off
# the critical paths on the same wires to recover leakage. Round 3 then splits
# each data net of more than 50 loads that still breaks the slew limit at any
# corner, repairs and routes, on the recovered database and round 2's
# extracted wires (the swaps change no wire). A last session gives the driver
# of any net still over the slew limit on round 3's extracted wires its twin
# of a lower threshold, which leaves every wire as routed. Routing runs in a
# new session for each attempt: an attempt that the router stops with DRT-1231
# leaves a retry marker and the database with those nets unrouted.
# The leakage recovery and the final files read RVT as well, which only the
# recovery places: the stages before it keep the flow's LVT and SLVT.
ECO_VT = ASAP7_USE_VT="LVT SLVT RVT"
ECO_RUN = $(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(2)
ECO_ROUTE = rm -f $(ECO_RESULTS)/5_4_eco$(1)_retry; \
	for attempt in 1 2 3; do \
	  if ECO_ROUND=$(1) $(call ECO_RUN,eco_route,5_4_eco$(1)_route_$$attempt) $(2); then break; fi; \
	  test -e $(ECO_RESULTS)/5_4_eco$(1)_retry || exit 1; \
	  rm $(ECO_RESULTS)/5_4_eco$(1)_retry; \
	  test $$attempt -lt 3 || { echo "engineering change: routing still stopped after three attempts"; exit 1; }; \
	done

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/5_route.odb flow/eco_extract.tcl flow/eco_clock_slew.tcl flow/eco.tcl flow/name_check.tcl \
		flow/eco_route.tcl flow/eco_vt.tcl flow/eco_power.tcl flow/eco_slew_vt.tcl flow/eco_common.tcl flow/eco_spef_filter.py \
		checks/timing_session.tcl
	ECO_SOURCE=$(CURDIR)/$< ECO_SPEF=$(CURDIR)/$(ECO_RESULTS)/5_4_eco_routed.spef $(call ECO_RUN,eco_extract,5_4_eco_extract)
	ECO_SOURCE=$(CURDIR)/$< $(call ECO_RUN,eco_clock_slew,5_4_eco_clock_slew)
	ECO_ROUND=1 ECO_SOURCE=$(CURDIR)/$< ECO_SPEF=$(CURDIR)/$(ECO_RESULTS)/5_4_eco_routed.spef $(call ECO_RUN,eco,5_4_eco1)
	@$(call ECO_ROUTE,1)
	ECO_SOURCE=$(CURDIR)/$(ECO_RESULTS)/5_4_eco1_route.odb ECO_SPEF=$(CURDIR)/$(ECO_RESULTS)/5_4_eco1.spef $(call ECO_RUN,eco_extract,5_4_eco1_extract)
	ECO_ROUND=2 ECO_SOURCE=$(CURDIR)/$(ECO_RESULTS)/5_4_eco1_route.odb ECO_SPEF=$(CURDIR)/$(ECO_RESULTS)/5_4_eco1.spef $(call ECO_RUN,eco,5_4_eco2)
	@$(call ECO_ROUTE,2)
	ECO_SOURCE=$(CURDIR)/$(ECO_RESULTS)/5_4_eco2_route.odb ECO_SPEF=$(CURDIR)/$(ECO_RESULTS)/5_4_eco2.spef $(call ECO_RUN,eco_extract,5_4_eco2_extract)
	ECO_SOURCE=$(CURDIR)/$(ECO_RESULTS)/5_4_eco2_route.odb ECO_SPEF=$(CURDIR)/$(ECO_RESULTS)/5_4_eco2.spef $(call ECO_RUN,eco_vt,5_4_eco_vt)
	ECO_SOURCE=$(CURDIR)/$(ECO_RESULTS)/6_1_fill.odb ECO_SPEF=$(CURDIR)/$(ECO_RESULTS)/5_4_eco2.spef $(call ECO_RUN,eco_power,5_4_eco_power) $(ECO_VT)
	cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/5_4_eco_power.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_4_eco_power.sdc
	ECO_ROUND=3 ECO_SOURCE=$(CURDIR)/$(ECO_RESULTS)/5_4_eco_power.odb ECO_SPEF=$(CURDIR)/$(ECO_RESULTS)/5_4_eco2.spef $(call ECO_RUN,eco,5_4_eco3) $(ECO_VT)
	@$(call ECO_ROUTE,3,$(ECO_VT))
	ECO_SOURCE=$(CURDIR)/$(ECO_RESULTS)/5_4_eco3_route.odb ECO_SPEF=$(CURDIR)/$(ECO_RESULTS)/5_4_eco3.spef $(call ECO_RUN,eco_extract,5_4_eco3_extract) $(ECO_VT)
	ECO_SOURCE=$(CURDIR)/$(ECO_RESULTS)/5_4_eco3_route.odb ECO_SPEF=$(CURDIR)/$(ECO_RESULTS)/5_4_eco3.spef $(call ECO_RUN,eco_slew_vt,5_4_eco_slew_vt) $(ECO_VT)

# Routed database, GDS and the flow's final report, after the change
# The final files get no rule of their own: the views and checks below name
# them as files that must already exist, so that they never rebuild them.
# The report's timing and power summaries are left out (SKIP_REPORT_METRICS):
# the engineering change ends with extracted figures, sign-off measures the
# rest, and on run 12's database they took most of a 16-minute stage.
finish: eco
	@if [ ! -e $(ECO_RESULTS)/6_final.gds ] || [ $(ECO_RESULTS)/6_1_fill.odb -nt $(ECO_RESULTS)/6_final.gds ]; then \
	  cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && \
	  $(ECO_MAKE) $(ECO_VT) SKIP_REPORT_METRICS=1 do-6_report do-gds; \
	fi

# Picture of the placed design for runs/
image:
	ODB=$(FLOW_RESULTS)/3_place.odb PNG=runs/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/layout_image.tcl

# Picture of the routed design for runs/
final-image:
	ODB=$(FINAL_ODB) PNG=runs/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/layout_image.tcl

# Signed-off database
# The views and the own checks read these files as they stand and never call
# the flow: ORFS's GDS merge hangs on a phony target, so every call of its make
# merges the GDS again, with new dates in it. FINAL_ODB may name another
# stage's database, with its GDS and netlist beside it under the same name; the
# views check holds it to the files that signoff/fecamp_hle.toml signs off.
FINAL_ODB     ?= $(ECO_RESULTS)/6_final.odb
FINAL_GDS     := $(FINAL_ODB:.odb=.gds)
FINAL_NETLIST := $(FINAL_ODB:.odb=.v)
FLOORPLAN_ODB := $(FLOW_RESULTS)/2_floorplan.odb
SIGNOFF_OUT   := build/signoff/fecamp_hle

$(FINAL_ODB) $(FINAL_GDS) $(FINAL_NETLIST) $(FLOORPLAN_ODB) $(SIGNOFF_OUT)/report.json \
		$(SIGNOFF_OUT)/ir/VDD.voltage.csv $(SIGNOFF_OUT)/ir/VSS.voltage.csv:
	@echo "$@ is missing: the views and checks are made from a finished run (make signoff)"; exit 1

# Full sign-off
# The flow runs to GDS, then every sign-off check in all modes and corners,
# then the project's own checks. Both verdicts are printed at the end, and the
# target fails if either failed.
signoff: finish
	$(MAKE) signoff-run; echo $$? > build/signoff.status
	$(MAKE) checks; echo $$? > build/checks.status
	@echo "sign-off exit status $$(cat build/signoff.status), own checks exit status $$(cat build/checks.status)"
	@test "$$(cat build/signoff.status)" = 0 && test "$$(cat build/checks.status)" = 0

signoff-run:
	$(SIGNOFF) run $(CONFIG) --out $(SIGNOFF_OUT) -j $(JOBS) --record

# Hand-off views
# Each view is remade only when its own inputs change, one openroad session
# for each mode and timing corner. RUN names the run in the manifest and the
# constraints (make views RUN=08) and is kept for later calls. Without it, the
# views are named by the commit that makes them.
RUN_STAMP := build/views.run
RUN_SAVED := $(shell cat $(RUN_STAMP) 2>/dev/null)
ifeq ($(origin RUN),undefined)
RUN := $(if $(filter-out commit unnamed,$(firstword $(RUN_SAVED))),$(RUN_SAVED),$(or \
	$(addprefix commit ,$(shell git rev-parse --short HEAD 2>/dev/null)),unnamed))
endif
ifneq ($(filter views checks check-views bad-inputs,$(MAKECMDGOALS)),)
$(shell mkdir -p $(dir $(RUN_STAMP)) && echo "$(RUN)" | cmp -s - $(RUN_STAMP) || echo "$(RUN)" > $(RUN_STAMP))
endif
DESIGN    := fecamp_hle
VIEWS_DIR := build/views
CORNERS   := slow fast
# bist runs on clk with func's port budgets, so func's models serve it.
VIEW_PHYSICAL := $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .pins.csv .v .spef)
VIEW_MODELS   := $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
VIEW_SDC      := $(foreach mode,func shift bist,$(foreach corner,$(CORNERS),$(VIEWS_DIR)/sdc/$(mode)_$(corner).sdc))
VIEW_IR       := $(addprefix $(VIEWS_DIR)/ir/,VDD_drop.png VSS_drop.png maps.log drop.txt)
VIEW_FILES    := $(VIEWS_DIR)/$(DESIGN).gds $(VIEW_PHYSICAL) $(VIEW_MODELS) $(VIEW_SDC) $(VIEW_IR)
VIEWS_RUN      = ODB=$(FINAL_ODB) OUT=$(VIEWS_DIR) SPEF=$(VIEWS_DIR)/$(DESIGN).spef \
	SDC=views/views.sdc openroad -no_init -threads 2 -exit
VIEW_MODE      = MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*))

views: $(VIEWS_DIR)/manifest.txt

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_PHYSICAL) &: $(FINAL_ODB) views/physical.tcl
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_RUN) views/physical.tcl

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(FINAL_ODB) $(VIEWS_DIR)/$(DESIGN).spef views/timing.tcl views/corner.tcl views/views.sdc \
		$(wildcard constraints/*.sdc)
	$(VIEW_MODE) $(VIEWS_RUN) views/timing.tcl

# Constraints of each mode and corner, with the port budgets resolved on the
# final database and nothing sourced
$(VIEWS_DIR)/sdc/%.sdc: $(FINAL_ODB) $(VIEWS_DIR)/$(DESIGN).spef views/constraints.tcl views/corner.tcl \
		$(wildcard constraints/*.sdc) $(RUN_STAMP)
	$(VIEW_MODE) RUN="$(RUN)" ODB=$(FINAL_ODB) SPEF=$(VIEWS_DIR)/$(DESIGN).spef OUT=$@ \
	  openroad -no_init -threads 2 -exit views/constraints.tcl

# Drop maps of sign-off's power-virus run, with the power and workload it used
$(VIEW_IR) &: $(SIGNOFF_OUT)/ir/VDD.voltage.csv $(SIGNOFF_OUT)/ir/VSS.voltage.csv $(SIGNOFF_OUT)/report.json \
		checks/ir_maps.py views/drop.py
	@mkdir -p $(VIEWS_DIR)/ir
	$(PYTHON) checks/ir_maps.py --ir $(SIGNOFF_OUT)/ir --out $(VIEWS_DIR)/ir > $(VIEWS_DIR)/ir/maps.log
	$(PYTHON) views/drop.py --signoff $(SIGNOFF_OUT) --maps $(VIEWS_DIR)/ir/maps.log --out $(VIEWS_DIR)/ir/drop.txt

$(VIEWS_DIR)/manifest.txt: $(VIEW_FILES) $(SIGNOFF_OUT)/report.json views/manifest.py $(RUN_STAMP)
	$(PYTHON) views/manifest.py --views $(VIEWS_DIR) --odb $(FINAL_ODB) --gds $(FINAL_GDS) \
	  --report $(SIGNOFF_OUT)/report.json --run "$(RUN)" --out $@ $(VIEW_FILES)

# Bump feed points for the drop analysis, from the floorplan's outline and grid
power-sources: floorplan
	ODB=$(FLOW_RESULTS)/2_floorplan.odb openroad -no_init -exit checks/power_sources.tcl

# Static drop estimate of both rails at a sign-off run's instance power, on the
# final database. IR_PDN=flow/pdn.tcl rebuilds its grid first, so that a grid
# can be judged on a routed run without running the flow again.
IR_ODB    ?= $(FLOW_RESULTS)/6_final.odb
IR_POWERS ?= $(SIGNOFF_OUT)/power/instances.tsv

ir-estimate:
	for net in VDD VSS; do \
	  ODB=$(IR_ODB) NET=$$net POWERS=$(IR_POWERS) $(if $(IR_PDN),PDN=$(IR_PDN)) \
	    openroad -no_init -threads 1 -exit checks/ir_estimate.tcl || exit 1; \
	done

# The same estimate on the placed database, before a sign-off run exists.
# Instance power comes from the timer's default activity at SS, with no clock
# tree yet, and the drop maps go to build/checks/ir_maps/placed.
PLACED_IR := build/checks/ir_estimate/placed

placed-power: place
	ODB=$(FLOW_RESULTS)/3_place.odb OUT=build/checks/placed_power \
	  openroad -no_init -exit checks/placed_power.tcl

ir-estimate-placed: placed-power
	for net in VDD VSS; do \
	  ODB=$(FLOW_RESULTS)/3_place.odb NET=$$net POWERS=build/checks/placed_power/instances.tsv OUT=$(PLACED_IR) \
	    openroad -no_init -threads 1 -exit checks/ir_estimate.tcl || exit 1; \
	done
	$(PYTHON) checks/ir_maps.py --ir $(PLACED_IR) --out build/checks/ir_maps/placed

# Standard-cell power of a sign-off run by unit and kind, with sign-off's
# power groups as the cross-check. POWER_ACTIVITY (a workload SAIF of the same
# netlist) adds the clock gates' enable duty.
POWER_TABLE ?= $(SIGNOFF_OUT)/power/instances.tsv

.PHONY: power-split power-estimate

power-split:
	$(PYTHON) power/split.py --power $(POWER_TABLE) --netlist $(FINAL_NETLIST) --report $(SIGNOFF_OUT)/report.json \
	  $(if $(POWER_ACTIVITY),--activity $(POWER_ACTIVITY))

# Workload power of a stage's database, from a simulation of its netlist and
# parasitics estimated from placement (or SPEF=...), split as above
STAGE ?= 4_cts

power-estimate:
	$(PYTHON) power/estimate.py --odb $(or $(ODB),$(FLOW_RESULTS)/$(STAGE).odb) $(if $(SPEF),--spef $(SPEF)) \
	  --out build/power/$(or $(basename $(notdir $(ODB))),$(STAGE))

# Own checks
# What sign-off does not measure, on the final database and netlist: scan
# flush, four-state reset, clock insertion and skew, BIST select paths, hold
# cells, outline and Vt mix, feed points, hand-off views, drop maps and the
# power virus. Every check runs, and the target fails if any one failed.
TIMING_INPUTS := ODB=$(FINAL_ODB) SPEF_SLOW=$(VIEWS_DIR)/$(DESIGN).spef SPEF_FAST=$(VIEWS_DIR)/$(DESIGN).spef
VIEWS_CHECK    = ODB=$(FINAL_ODB) VIEWS=$(VIEWS_DIR) CONFIG=$(CONFIG) REPORT=$(SIGNOFF_OUT)/report.json \
	openroad -no_init -threads 2 -exit checks/views.tcl

checks: $(FINAL_ODB) $(FINAL_NETLIST) $(FLOORPLAN_ODB) views
	@status=0; \
	NETLIST=$(FINAL_NETLIST) $(PYTHON) checks/scan_flush.py || status=1; \
	NETLIST=$(FINAL_NETLIST) $(PYTHON) checks/reset_x.py || status=1; \
	$(TIMING_INPUTS) openroad -no_init -exit checks/clock_tree.tcl || status=1; \
	$(TIMING_INPUTS) openroad -no_init -exit checks/bist_paths.tcl || status=1; \
	ODB=$(FINAL_ODB) openroad -no_init -exit checks/hold_cells.tcl || status=1; \
	ODB=$(FINAL_ODB) openroad -no_init -exit checks/layout.tcl || status=1; \
	ODB=$(FLOORPLAN_ODB) COMPARE=signoff/power_sources.toml openroad -no_init -exit checks/power_sources.tcl || status=1; \
	$(VIEWS_CHECK) || status=1; \
	$(PYTHON) checks/ir_maps.py --ir $(SIGNOFF_OUT)/ir --out build/checks/ir_maps/final || status=1; \
	$(PYTHON) checks/power_runs.py --netlist $(FINAL_NETLIST) --spef $(VIEWS_DIR)/$(DESIGN).spef \
	  --out build/checks/power_runs/final || status=1; \
	echo "own checks exit status $$status"; exit $$status

# The views check alone
check-views: views
	$(VIEWS_CHECK)

# Each own check on a bad input derived from the final results; fails unless
# every check fails there
bad-inputs: $(FINAL_ODB) $(FINAL_NETLIST) $(FLOORPLAN_ODB) views
	PYTHON=$(PYTHON) ODB=$(FINAL_ODB) NETLIST=$(FINAL_NETLIST) bash checks/bad_inputs.sh

# Constraints and taps on the placed database
early: place-gp
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early -j $(JOBS)

# Floorplan and scan targets that sign-off does not measure
check-floorplan: place-gp
	CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb openroad -no_init -exit flow/check_floorplan.tcl

flow-clean:
	rm -rf build/flow/results build/flow/logs build/flow/objects build/flow/reports
