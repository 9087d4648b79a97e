export DESIGN_NAME = kayes_topn
export DESIGN_NICKNAME = kayes_topn
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# SOURCES
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
# flow.sdc is the functional mode with scan_en left free, so that one pass
# repairs functional and shift paths.
export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# LIBRARIES AND CORNERS
# The RTL instantiates RVT clock gates and reset flops, so RVT stays loaded.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_AREA = 0

# OUTLINE
# Bounding box of 1.6:1 on the site and row grid (5112 sites by 639 rows),
# less the north-east notch of 0.4 W by 0.45 H, sized for 52% of the core L
# with the synthesized cells at scan flop size and the macros. The core
# stands 0.54 um (10 sites, 2 rows) inside the die, so no grid shape touches
# the edge and only M9 becomes a supply pin.
export NOTCH_AREA = 165.618 94.77 276.048 172.53
export DIE_AREA = 0 0 276.048 0 276.048 94.77 165.618 94.77 165.618 172.53 0 172.53
export CORE_AREA = 0.54 0.54 275.508 0.54 275.508 94.23 165.078 94.23 165.078 171.99 0.54 171.99
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# MACROS AND POWER
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/reserved_tracks.tcl

# PLACEMENT
# A trial at 0.60 (forward-select RTL) spread the cells over most of the L,
# and read -739 ps at global route with ideal clocks against -291 ps for the
# d49ad0d RTL at 0.70, both before resistance-aware layer assignment.
export PLACE_DENSITY = 0.70
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/placed.tcl
export SCAN_CHAINS = 16

# TIMING
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
