# Global and detailed routing, fill and final views

# The stock repair after global routing buffers the long buses across the macro columns and drops some of those
# buffers onto the macros, where the legalizer can't place them (DPL-0036). The flow's own repair after global
# routing gives the legalizer a longer reach.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/repair_after_groute.tcl

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/lib/connect_supplies.tcl
