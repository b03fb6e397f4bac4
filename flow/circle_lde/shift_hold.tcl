# Shift mode's hold after the clock tree
# The flow's sessions time the functional mode, whose SDC leaves scan_en and test_mode free but bounds the paths
# between the clocks without a hold check. Shift mode times those paths at one tester edge, so its hold misses are
# repaired here, in a session of its own with the shift SDC, on the placement's parasitics. OpenROAD can't add a
# mode's scenes to a session whose parasitics are set up (estimate_parasitics aborts).

source $::env(SCRIPTS_DIR)/load.tcl
set empty [file join $::env(RESULTS_DIR) shift_empty.sdc]
close [open $empty w]
load_design $::env(SHIFT_INPUT) shift_empty.sdc
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set ::clock_tree_built 1
source $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc report_hold {label} {
  foreach corner [sta::scenes] {
    utl::info FLW 975 [format "shift %s %s: hold %.1f ps, setup %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]]
  }
}
report_hold before
report_checks -path_delay min -group_path_count 10 -format end

# The margin covers the step from placement parasitics to extracted ones on these short paths
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose
source [file join [file dirname [info script]] ../lib/mend_hold.tcl]
mend_hold $::env(SHIFT_HOLD_MARGIN) "Shift mode"
detailed_placement
check_placement -verbose
global_connect
source [file join [file dirname [info script]] ../lib/connect_supplies.tcl]
estimate_parasitics -placement
report_hold after
orfs_write_db $::env(RESULTS_DIR)/$::env(SHIFT_OUTPUT)
