# Floorplan, macros and power grid

export OUTLINE_FILE ?= $(WORK_HOME)/outline.mk
-include $(OUTLINE_FILE)

export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
