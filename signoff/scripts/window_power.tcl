# Standard-cell power of each activity window at SS, 0.63 V, 100 C (run by idle_power.py)

read_db $::env(POWER_DATABASE)

# Slow libraries, where leakage is highest. The macro has a typical view only, and the macros are left out of the
# figures.
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  read_liberty $libraries/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libraries/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $libraries/fakeram7_256x256.lib

read_sdc $::env(POWER_SDC)

# Parasitics
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source flow/lib/layer_rc.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Each activity file holds one line per pin: its path, toggles per second and the share of time high
set per_unit_time [sta::time_ui_sta 1.0]
foreach window $::env(POWER_WINDOWS) {
  set stream [open $::env(POWER_DIR)/$window.activity]
  set annotated 0
  set unknown 0
  while {[gets $stream line] >= 0} {
    lassign $line path density duty
    set pin [sta::find_pin $path]
    if {$pin eq "NULL"} {
      incr unknown
      continue
    }
    set_power_activity -pins $pin -density [expr {$density * $per_unit_time}] -duty $duty
    incr annotated
  }
  close $stream
  puts "window $window: $annotated pins annotated, $unknown simulated signals that are no pin"
  report_activity_annotation > $::env(POWER_DIR)/$window.annotation
  report_power -digits 6 -format json > $::env(POWER_DIR)/$window.power.json

  # Every instance's power, for the breakdown by role
  if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES)} {
    report_power -instances [get_cells *] -digits 6 -format json > $::env(POWER_DIR)/$window.instances.json
  }
}
