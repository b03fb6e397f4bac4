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

# Repair bars, read by every repair_design
# Every repair_design builds buffer trees to at most 48 loads a net (fanout_bar.tcl, sourced before each one).
# Placement of commit 5dc2869 left one BUFx24 on 145 loads of the result shuffle, whose far pins then read 372 ps
# of slew at FF once routed. On R14's routed layout, nets over 48 loads held 1,753 of 2,020 traced pins over
# 150 ps at FF, and their extracted slew ran up to 2.16 times the placement estimate, against 1.58 times on
# smaller nets. At about 0.5 fF a pin plus the wire of a 30 um box, 48 loads put about 31 fF on a net, where a
# BUFx4f switches in about 95 ps at SS. A bar of 32 added 65 um2 of buffers at placement against 35 for 48, and
# the routed core has about 0.2 points left under the 56% of its utilization check.
export FLOW_MAX_FANOUT = 48

# Slew is repaired to 203 ps of estimated slew against Liberty's 320 ps, since 320 / 1.58 is 203. The routed ECO
# repairs what is left on the extracted parasitics.
export SLEW_MARGIN = 37
export CAP_MARGIN = 10

include $(BLOCK_DIR)/synth.mk
include $(BLOCK_DIR)/floorplan.mk
include $(BLOCK_DIR)/place.mk
include $(BLOCK_DIR)/cts.mk
include $(BLOCK_DIR)/route.mk
