# Clock tree and timing repair after it

# Setup is repaired at SS and hold at FF. The Makefile names the corners on the command line of the stages
# from the clock tree on, so that synthesis and placement keep the single WC corner.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10

export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
# Repeaters every 40 um along the tree's branches (-distance_between_buffers). Set against the 187 ps of clock
# slew that the branches across the macro columns left at TT; on this tree the builder's group means came out
# the same with and without it, and the long wires get their repeaters in repair_after_tree.tcl (R06).
export CTS_BUF_DISTANCE = 40
export PRE_CTS_TCL = $(BLOCK_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/repair_after_tree.tcl

# The repair after the tree runs in POST_CTS_TCL, once the port budgets count from the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export MODE_SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Shift mode's hold is repaired after the tree in a session of its own (shift_hold.tcl)
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/shift.sdc
export SHIFT_HOLD_MARGIN = 15

# The stock metrics reports time ports from their reference pins and take minutes a stage, so the flow writes
# its own reports
export SKIP_REPORT_METRICS = 1
