# Pins and placement

export PRE_IO_PLACEMENT_TCL = $(BLOCK_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The fanout bar goes in ahead of the first repair
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/lib/fanout_bar.tcl

# Buffers and resized cells join the supply nets at once
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/lib/connect_supplies.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/lib/connect_supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/lib/connect_supplies.tcl
