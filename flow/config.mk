FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = cowlitz_asr
export DESIGN_NICKNAME = cowlitz_asr

# synthesis
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/synth/cowlitz_asr.v
export ASAP7_USE_VT = LVT RVT SLVT

# corners, with the macro's only view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/after_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export OR_SEED = 17
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_after_place.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export NUM_CORES = 8

# scan
# The stitcher splits the flops of each clock evenly over its chains and
# stops if they would exceed this bound. 1,260 leaves room for about 150 clk
# flops above the 18,744 of the frozen RTL (1,249.6 a chain).
export SCAN_CHAIN_LENGTH = 1260
