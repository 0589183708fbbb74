# Fecamp-HLE on ASAP7, OpenROAD-flow-scripts configuration

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow

export PROJECT_DIR
export DESIGN_NAME     = fecamp_hle
export DESIGN_NICKNAME = fecamp_hle
export PLATFORM        = asap7

# Design sources
# The file list is kept once, in design.json.
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(FLOW_DIR)/fecamp_hle.sdc

# Macros
MACROS = fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# Synthesis maps at the slow corner. The stock adder map and the internal ABC
# pass of 'synth' give slower logic on this kit, so both are left out.
export CORNER                = WC
export ASAP7_USE_VT          = LVT SLVT
export SYNTH_ARGS            = -noabc
export ADDER_MAP_FILE        :=
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Timing corners for every OpenROAD stage
# The fakeram and fakeregfile Liberty files are typical-only, so the same view
# serves both corners (the SDC derates them).
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0

# Floorplan
# The core is sized in floorplan.tcl from the synthesized area.
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export MACRO_PLACE_HALO    = 2 2

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
# The checks after global placement stop the flow on an unconstrained
# endpoint, a query that matches nothing, an illegal macro or an open supply.
export PLACE_DENSITY        = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
