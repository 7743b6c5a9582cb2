FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(PROJECT_DIR)/build

export DESIGN_NAME = pdet
export DESIGN_NICKNAME = pdet
export PLATFORM = ihp-sg13g2
include $(FLOW_DIR)/design.mk

# libraries
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# approved cells
APPROVED_CELLS = $(shell cat $(BUILD_DIR)/kit/approved.txt)
export DONT_USE_CELLS = $(shell cat $(BUILD_DIR)/kit/dont_use.txt)
export FILL_CELLS = $(filter sg13g2_fill_%,$(APPROVED_CELLS))
export CTS_BUF_LIST = $(filter sg13g2_buf_%,$(APPROVED_CELLS))

# synthesis
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/pdet.v
export SDC_FILE = $(FLOW_DIR)/sdc/pdet.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# floorplan
export DIE_AREA
export CORE_AREA
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/dont_use.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(FLOW_DIR)/scripts/rows.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# placement
# Repair keeps 20% below Liberty's slew and capacitance limits, since the extracted
# wires of the routed layout load the long nets more than the estimates do.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
# The rows are 70% filled at placement, and the placer needs a target above the 79% of its
# free area that the cells take.
export PLACE_DENSITY = 0.84
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/port_regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/post_global_place_skip_io.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/post_global_place.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# clock tree
# CTS_ARGS replaces the stock arguments, so the cluster size of 8 that IHP's fanout limit
# needs is given here too. The memories get their own early branch after the tree.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.6 -buf_list {$(CTS_BUF_LIST)}
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl

# run
export NUM_CORES = 4
export OR_SEED = 1
