# Timing view of the routed block at one corner, and at the slow corner its abstract

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
file mkdir $out

if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

# Functional mode as sign-off reads it
# write_timing_model would count the input ports' driving cell into every arc, and the integrator's timing adds
# its own, so the views are written without one.
unset -nocomplain ::env(FLOW_FREE_TEST_PORTS)
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name circle_lde_$corner -cell_name circle_lde $out/circle_lde_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/circle_lde.lef
}
