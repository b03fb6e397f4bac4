# Extracted parasitics of a routed database, written as SPEF, in a session that never writes the database:
# extract_parasitics drops the router's patches from the wires it extracts

source $::env(SCRIPTS_DIR)/load.tcl
set empty [file join $::env(RESULTS_DIR) extract_empty.sdc]
close [open $empty w]
load_design $::env(EXTRACT_INPUT) extract_empty.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
