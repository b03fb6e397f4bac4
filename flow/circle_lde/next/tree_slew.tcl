# Slew at every clock tree pin of a routed database on its extracted parasitics, at the session's one corner,
# written to TREE_SLEW_OUTPUT as pin, slew in ps and net. The clock round reads its slews here, in a session of
# its own each time: after a second read_spef in one session, the timing update never evaluated the drivers of
# some of the nets that it changed, and their loads kept the first SPEF's slews (grade_1200mhz's clock round:
# 76.3 ps after on clock_reach_90_net, where a new session reads 41.1).

source $::env(SCRIPTS_DIR)/load.tcl
set empty [file join $::env(RESULTS_DIR) tree_slew_empty.sdc]
close [open $empty w]
load_design $::env(TREE_SLEW_INPUT) tree_slew_empty.sdc
if {[llength [sta::scenes]] != 1} {
  error "A clock round reads one corner, not [llength [sta::scenes]]."
}
read_spef $::env(TREE_SLEW_SPEF)
unset -nocomplain ::env(FLOW_FREE_TEST_PORTS)
set ::clock_tree_built 1
source [file join [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}] func.sdc]
set_propagated_clock [all_clocks]

# Every pin of the trees: the sinks, and the inputs of every buffer and gate up to the clock ports
set seen_pins {}
set seen_nets {}
set stream [open $::env(TREE_SLEW_OUTPUT) w]
set todo [all_registers -clock_pins]
while {[llength $todo] > 0} {
  set todo [lassign $todo pin]
  set name [get_full_name $pin]
  if {[dict exists $seen_pins $name]} continue
  dict set seen_pins $name 1
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} continue
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  puts $stream [list $name $slew [[sta::sta_to_db_net $net] getName]]
  if {[dict exists $seen_nets [get_full_name $net]]} continue
  dict set seen_nets [get_full_name $net] 1
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
      if {[get_property $input lib_pin_name] in {A CLK}} {
        lappend todo $input
      }
    }
  }
}
close $stream
if {[dict size $seen_pins] == 0} {
  error "The clock round found no tree pin."
}
