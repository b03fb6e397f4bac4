# One marker round of the routed ECO, in a session of its own, on ECO_DB in place: the router's own checker reads
# the database, and the nets of every marker between a net that the ECO routed (ECO_ROUTED) and another are
# routed again with every other net held. Run as a second detailed route in the ECO's own session, the round
# stopped on DRT-0218 (guides not connected to the design) for nets whose guides the global router had just
# written; the same nets routed clean in a session of their own (R11's layout, 23 nets, 320 s). The number of
# nets that the round found goes to RUN_LOG_NAME_STEM.left.

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
set stem $::env(RUN_LOG_NAME_STEM)
set mode round
set database [file join $::env(RESULTS_DIR) $::env(ECO_DB)]
set empty [file join $::env(RESULTS_DIR) eco_empty.sdc]
close [open $empty w]
load_design $::env(ECO_DB) eco_empty.sdc
set block [ord::get_db_block]
source [file join [file dirname [info script]] ../lib/eco_hold.tcl]

set routed_file [file join $::env(RESULTS_DIR) $::env(ECO_ROUTED)]
set ::routed_now {}
if {[file exists $routed_file]} {
  set stream [open $routed_file]
  foreach name [read $stream] {
    dict set ::routed_now $name 1
  }
  close $stream
}

set names [eco_markers $stem $database]
set stream [open [file join $::env(RESULTS_DIR) $stem.left] w]
puts $stream [llength $names]
close $stream
if {[llength $names] == 0} {
  exit
}

# Guides
# The routed database's guides don't always lead the router to a net's pins (R11: net6291's stop 39 um short of
# the buffer that repair added on it), and the incremental global router routes no net whose cells haven't
# changed. Guides of a layer each over a net's pins' bounding box stopped the router in its third guide tiles
# iteration (vector<bool>::_M_fill_insert), with or without M1. The global router therefore routes the whole
# block afresh here, which writes new guides for every net, and only the nets of the markers are routed on them;
# every other net is held.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set violations [hold_and_route $stem]
if {$violations > 0} {
  error "The marker round left $violations violations, see its DRC report."
}
if {![design_is_routed]} {
  error "The marker round left unrouted nets."
}
set stream [open $routed_file w]
puts $stream [dict keys $::routed_now]
close $stream
write_db $database
