# After the clock tree: the trunk from the pin, nets within reach, the macro columns crossed on M6 and M7, every
# group on one mean arrival, port registers on that mean, then slew, setup and hold repair

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Clock nets above the leaves on M6 and M7
# The floorplan gives the clock M4 to M7, and crossings of the macro columns were then routed on M4 (R22, three of
# them 48 to 89 um long). The range is kept in the database for the global route stage.
set_routing_layers -clock M6-M7
set_wire_rc -clock -layer M6
estimate_parasitics -placement

set tree_dir [file dirname [info script]]
foreach step {graph cells builder trunk leaves branches reach slew balance port_registers} {
  source [file join $tree_dir $step.tcl]
}
set block [ord::get_db_block]
set ::delay_count 0

remove_builder_delays
remove_dummy_loads
buffer_macro_clocks
find_obstacles
gates_to_tree_roots
split_far_leaves

# Trunk and branches
rebuild_top core_clk [root_point core_clk]
near_branch_siblings
reach_pass "Reach pass after the trunk"
slew_pass "Slew pass after the trunk"
reach_pass "Reach pass after the taps"

# The tree's new cells are legalized before the groups are balanced, and a net that legalizing pushed over the bar
# gets its taps then, so that the balance and the port register search read the tree as it will stand
for {set round 0} {$round < 3} {incr round} {
  detailed_placement
  if {[slew_pass "Slew pass $round after legalizing the tree"] == 0 && $::last_taps == 0} break
}
detailed_placement
estimate_parasitics -placement

# Groups and branches on one mean
set core_target [balance core_clk ""]
set moved 0
for {set pass 0} {$pass < 3} {incr pass} {
  set raised [raise_late_branches core_clk 25e-12]
  utl::info FLW 959 "Branch balance, pass $pass: $raised branches moved up one level."
  incr moved $raised
  if {$raised == 0} break
}
if {$moved > 0} {
  reach_pass "Reach pass after the branch balance"
  slew_pass "Slew pass after the branch balance"
  reach_pass "Reach pass after the taps"
  set core_target [balance core_clk ""]
}
balance apb_pclk $core_target

port_register_leaves
remove_idle_tree_buffers

# The balance's and the port register search's new cells are legalized before the tree's slew is read for the
# last time
detailed_placement
estimate_parasitics -placement
set left [slow_nets]
utl::info FLW 955 "After the port register leaves: [llength $left] tree nets over [format %.0f $::slew_bar] ps of\
  estimated slew at TT[expr {[llength $left] ? ":\n" : "."}][join [lmap entry $left {format "%s %.1f ps" [[lindex $entry 0] getName] [lindex $entry 1]}] \n]"

# Port budgets from the balanced tree
# The SDC is read once only after the tree, since OpenSTA can't replace an input delay with a reference pin.
source $::env(MODE_SDC_FILE)
estimate_parasitics -placement

# Slew and capacitance first, then setup at SS and hold at FF
source [file join $tree_dir ../../lib/fanout_bar.tcl]
repair_design_helper
repair_timing_helper
source [file join $tree_dir ../../lib/mend_hold.tcl]
mend_hold $::env(HOLD_SLACK_MARGIN) "After the tree"
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
