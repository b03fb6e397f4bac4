# circle_lde on ASAP7, for OpenROAD-flow-scripts

export DESIGN_NAME = circle_lde
export PLATFORM = asap7

BLOCK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(BLOCK_DIR)/../..)

# Design
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# The flow times scan_en and test_mode free, so that shift and reset-bypass paths are repaired as well
export FLOW_FREE_TEST_PORTS = 1

# Libraries, corner and layers
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/lib/layer_rc.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(BLOCK_DIR)/synth.mk
include $(BLOCK_DIR)/floorplan.mk
include $(BLOCK_DIR)/place.mk
include $(BLOCK_DIR)/cts.mk
include $(BLOCK_DIR)/route.mk
