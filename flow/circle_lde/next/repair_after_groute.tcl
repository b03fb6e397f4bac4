# After global routing: slew, setup and hold repaired again on the global routes' parasitics

# The stock repair at this point (SKIP_INCREMENTAL_REPAIR = 0) buffers the buses across the macro columns, drops
# some buffers onto the macros and then stops in the legalizer, whose reach is 500 sites and 100 rows (DPL-0036).
# Here the legalizer may move a cell 150 um across and 60 um up or down, which clears the widest macro block.
# After the tree the clock wires' estimate had missed the routed macro clocks by up to 110 ps (R05), so hold
# at FF is judged again here.
set ::displacement {150 60}

proc legalize_and_route {label} {
  global_route -start_incremental
  detailed_placement -max_displacement $::displacement
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_after_$label.rpt
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing

# Port budgets from the routed estimate
# The tree stage's SDC counts the port budgets from the register that was nearest the mean arrival on placement
# estimates, and its port delays are left out of 4_cts.sdc, so that the budgets are read here afresh, as sign-off
# reads them on its parasitics (R20: the tree stage's register read 3.4 ps less hold at SS than sign-off).
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

source [file join [file dirname [info script]] ../../lib/fanout_bar.tcl]
repair_design_helper
legalize_and_route repair_design

# Hold gets a wider margin here than after the tree: R08's global routes passed hold at +5.1 ps at FF where
# sign-off's extraction read -5.0 ps
set ::env(HOLD_SLACK_MARGIN) 15
repair_timing_helper
source [file join [file dirname [info script]] ../../lib/mend_hold.tcl]
mend_hold $::env(HOLD_SLACK_MARGIN) "After global routing"
legalize_and_route repair_timing

# Legalizing the hold buffers moves their neighbours: on the R08 placement with this tree, 1,648 of them took
# setup from +5.8 ps to -14.0 ps at SS. Setup alone is repaired once more on the new routes.
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
  legalize_and_route repair_setup
}

foreach corner [sta::scenes] {
  puts "$corner setup [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]] ps,\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]] ps"
}
