# Routed ECO: the timing misses of one sign-off mode repaired on the routed layout
#
# ECO_MODE names the mode (func or shift), ECO_INPUT and ECO_OUTPUT the databases in RESULTS_DIR. The mode's SDC is
# read as sign-off reads it, parasitics are extracted and read for each corner, and repair_timing then works on
# the extracted nets; the cells that it adds or resizes are legalized with the fillers out, only the nets whose
# pins changed or moved lose their wires, and the router and antenna repair run again before the fillers return.

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
set mode $::env(ECO_MODE)

# The design without the flow's SDC, then the mode's own
set empty [file join $::env(RESULTS_DIR) eco_empty.sdc]
close [open $empty w]
load_design $::env(ECO_INPUT) eco_empty.sdc
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc extract {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) eco_${::mode}_$label.spef]
  write_spef $spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

proc report_slack {label} {
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    utl::info FLW 970 [format "%s %s %s: setup %.1f ps, hold %.1f ps" $::mode $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  utl::info FLW 972 [format "%s %s: %d setup and %d hold endpoints violated" $::mode $label \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# Parasitics first, then the SDC, whose port budgets count from the registers' mean arrival
extract before
unset -nocomplain ::env(FLOW_FREE_TEST_PORTS)
set ::clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [all_clocks]
report_slack before

# Pins of every net and the place of every instance, to find the nets to route again
proc snapshot {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return [list $nets $places]
}

remove_fillers
lassign [snapshot] nets_before places_before
source $::env(FASTROUTE_TCL)
global_route -start_incremental

if {$mode eq "shift"} {
  # Shift mode: hold only; setup has the whole tester period
  repair_timing -hold -hold_margin 5 -verbose
} else {
  repair_timing -setup -hold -setup_margin 0 -hold_margin 5 -repair_tns 100 -verbose
}
detailed_placement
check_placement -verbose

# Nets whose pins changed or whose instances moved or changed size lose their wires
set rerouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set iname [$inst getName]
      if {![dict exists $places_before $iname] ||
          [dict get $places_before $iname] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 971 "$rerouted nets lose their wires for the ECO."
global_route -end_incremental

# Detailed routing as the flow's route stage runs it
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_${mode}_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_${mode}_antennas.log
if {![design_is_routed]} {
  error "The ECO left unrouted nets."
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
source [file join [file dirname [info script]] ../lib/connect_supplies.tcl]

extract after
report_slack after
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
