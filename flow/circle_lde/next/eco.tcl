# Routed ECO of one sign-off mode (ECO_MODE) from ECO_INPUT to ECO_OUTPUT, or its timing alone without ECO_OUTPUT
#
# The variant's copy of the block's ECO: setup and hold are repaired to the margins of release 1.6's targets, and
# the functional mode's hold endpoints that repair_timing leaves under its margin are mended by odb.

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
set mode $::env(ECO_MODE)
set stem $::env(RUN_LOG_NAME_STEM)
set block_dir [file normalize [file join [file dirname [info script]] ..]]

# The design without the flow's SDC, then the mode's own
set empty [file join $::env(RESULTS_DIR) eco_empty.sdc]
close [open $empty w]
load_design $::env(ECO_INPUT) eco_empty.sdc
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

# extract_parasitics drops the router's patches from every wire it extracts (R10: 22,015 M2 minimum-area and
# 26,490 via enclosure markers once written), so the database to be edited is extracted by a session of its own,
# and this one extracts only after the result is written
proc extract {label} {
  set spef [file join $::env(RESULTS_DIR) ${::stem}_$label.spef]
  if {$label eq "before"} {
    set ::env(EXTRACT_INPUT) $::env(ECO_INPUT)
    set ::env(EXTRACT_SPEF) $spef
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      [file join $::block_dir ../lib/extract_spef.tcl] >@ stdout 2>@ stderr
  } else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

proc count_violators {label args} {
  set file [file join $::env(REPORTS_DIR) ${::stem}_$label.rpt]
  {*}$args > $file
  set stream [open $file]
  set count [llength [lsearch -all -regexp [split [read $stream] \n] {\(VIOLATED\)\s*$}]]
  close $stream
  return $count
}

proc report_slack {label} {
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set checks [list -scenes $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end]
    set setup_ends [count_violators ${label}_${corner}_setup report_checks -path_delay max {*}$checks]
    set hold_ends [count_violators ${label}_${corner}_hold report_checks -path_delay min {*}$checks]
    set slews [count_violators ${label}_${corner}_slew report_check_types -scenes $corner -max_slew -violators]
    set caps [count_violators ${label}_${corner}_cap report_check_types -scenes $corner -max_capacitance -violators]
    utl::info FLW 970 [format "%s %s %s: setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints),\
      %d slew and %d capacitance violations" $::mode $label $corner $setup $setup_ends $hold $hold_ends $slews $caps]
  }
}

# Slew by net
# Each pin over its bar on the extracted parasitics, grouped by net with the net's worst slew over the corners
proc slew_by_net {label} {
  set nets {}
  foreach corner [sta::scenes] {
    set file [file join $::env(REPORTS_DIR) ${::stem}_${label}_${corner}_slew_pins.rpt]
    report_check_types -scenes $corner -max_slew -violators > $file
    set stream [open $file]
    foreach line [split [read $stream] \n] {
      if {![regexp {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+ \(VIOLATED\)\s*$} $line -> name slew]} continue
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} continue
      set net [get_full_name [get_nets -of_objects $pin]]
      dict lappend nets $net $name
      if {![dict exists $nets $net,worst] || $slew > [dict get $nets $net,worst]} {
        dict set nets $net,worst $slew
      }
    }
    close $stream
  }
  return $nets
}

# Parasitics first, then the SDC, whose port budgets count from the registers' mean arrival
set label [expr {[env_var_exists_and_non_empty ECO_OUTPUT] ? "before" : "final"}]
extract $label
unset -nocomplain ::env(FLOW_FREE_TEST_PORTS)
set ::clock_tree_built 1
source [file join [expr {[env_var_exists_and_non_empty CONSTRAINTS_DIR] ? $::env(CONSTRAINTS_DIR) : "constraints"}] $mode.sdc]
set_propagated_clock [all_clocks]
report_slack $label
if {$label eq "final"} {
  exit
}

# Pins of every net and the place of every instance
remove_fillers
set pins_before {}
set wired_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  if {[$net getWire] ne "NULL"} {
    dict set wired_before [$net getName] 1
  }
}
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
# The functional mode goes first. Its nets with less than 50 ps of setup slack at the slow corner are then kept
# from shift mode's hold repair: with shift mode first, a hold buffer on m_axis_tready cost the functional
# mode 70 ps of setup.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set critical_file [file join $::env(RESULTS_DIR) 5_4_eco_func_critical.txt]

# With the flow's 10 ps of hold margin, 257 of R08's endpoints at FF go into repair where 18 fail. With 5 ps, 91 do.
# Release 1.6 asks for +5.0 ps of hold at every corner in both modes, and this session reads sign-off's own
# extraction, which put both within 0.3 ps on the variant's first routed layout (+1.9 here, +1.6 at sign-off), so
# the margin is 7 ps. Its setup target is +8.3 ps at SS, where the flow's 5 ps of margin ended at +6.5 ps: the
# margin here is 10 ps.
set hold_margin 7
set setup_margin 10
if {$mode eq "func"} {
  # Both test ports are held by case analysis here, and the resizer leaves a constant net alone. The scan enable
  # trees therefore get their slew repair with the ports free.
  unset_case_analysis [get_ports {scan_en test_mode}]
  source [file join $block_dir ../lib/fanout_bar.tcl]

  # repair_design finds its violations on the extracted parasitics read above, but sizes its repeaters on its own
  # wire estimate (EST-0027), which on high-fanout nets read under half the extracted slew. The fanout bar splits
  # such a net whatever the estimate says, and the 10% margin leaves room for the estimate on the nets it builds.
  set slew_nets [slew_by_net before]
  repair_design -slew_margin 10 -verbose
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -verbose
  # repair_timing left 6 endpoints under its 5 ps margin with RSZ-0064 on the variant's first routed layout, among
  # them u_ingress/table_data[20] at +2.0 ps at FF, behind one inverter from its launching register
  source [file join $block_dir ../lib/mend_hold.tcl]
  mend_hold $hold_margin "func"
} else {
  set stream [open $critical_file]
  set critical [read $stream]
  close $stream
  foreach name $critical {
    [$block findNet $name] setDoNotTouch 1
  }
  repair_timing -hold -hold_margin $hold_margin -verbose
  foreach name $critical {
    [$block findNet $name] setDoNotTouch 0
  }
  utl::info FLW 977 "$mode: [llength $critical] nets of the functional mode's critical paths left untouched."
}

# Legalization
# Every cell that kept its master and place is locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
      && [dict get $places_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed {}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name]} {
    incr added
  } else {
    lassign [dict get $places_before $name] location master
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$location ne [$inst getLocation]} {
      incr moved
    } else {
      continue
    }
  }
  lappend changed $inst
}
utl::info FLW 973 "$mode: $added cells added, $resized resized, $moved moved."

# Touched nets
# A net is touched when its pins changed or one of its instances is new, resized or moved.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name]
      || [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
    dict set touched $name 1
  }
}
dict for {name value} $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Without -allow_congestion, an overflow left by the touched nets makes the global router destroy and reroute the
# wires of every net that crosses it.
global_route -end_incremental -allow_congestion
set destroyed 0
set untouched_names {}
dict for {name value} $wired_before {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} continue
  incr destroyed
  if {![dict exists $touched $name]} {
    lappend untouched_names $name
  }
}
utl::info FLW 974 "$mode: [dict size $touched] nets touched, $destroyed routed nets lost their wires\
  ([llength $untouched_names] of them untouched: [lrange $untouched_names 0 9])."

# Unrouted nets, none when repair changed nothing
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}

if {$unrouted > 0} {
  source [file join $block_dir ../lib/eco_hold.tcl]
  set cell_zones {}
  set pin_zones {}
  foreach inst $changed {
    set box [$inst getBBox]
    add_zone cell_zones [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      add_zone pin_zones [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  set ::routed_now {}
  set violations [hold_and_route route]
  if {$violations > 0} {
    error "The ECO's detailed route left $violations violations, see the route's DRC report."
  }
  # The nets routed here, for the marker rounds that follow in sessions of their own (eco_round.tcl)
  set stream [open [file join $::env(RESULTS_DIR) ${stem}_routed.txt] w]
  puts $stream [dict keys $::routed_now]
  close $stream
  if {![design_is_routed]} {
    error "The ECO left unrouted nets."
  }

  # The kit has no antenna rules and no diode, so a violation here has no repair in this script
  if {[check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log]} {
    error "The ECO left antenna violations."
  }
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
source [file join $block_dir ../lib/connect_supplies.tcl]
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

extract after
report_slack after

# Slew repair's nets before and after, and the cells that the pass added
if {$mode eq "func"} {
  set still_over {}
  set after_nets [slew_by_net after]
  dict for {key pins} $after_nets {
    if {[string match *,worst $key]} continue
    foreach name $pins {
      dict set still_over $name 1
    }
  }
  set stream [open [file join $::env(REPORTS_DIR) ${stem}_slew_nets.rpt] w]
  puts $stream "Nets with pins over the slew bar before the ECO, extracted at every corner (ps)"
  puts $stream [format "%-64s %5s %7s %7s %10s" net pins before after "still over"]
  foreach key [lsort [dict keys $slew_nets]] {
    if {[string match *,worst $key]} continue
    set pins [lsort -unique [dict get $slew_nets $key]]
    set after 0.0
    set over 0
    foreach name $pins {
      set after [expr {max($after, [get_property [get_pins $name] slew_max])}]
      if {[dict exists $still_over $name]} {
        incr over
      }
    }
    puts $stream [format "%-64s %5d %7.1f %7.1f %10d" $key [llength $pins] [dict get $slew_nets $key,worst] \
      $after $over]
  }
  puts $stream "\nCells added by the pass"
  foreach inst $changed {
    if {![dict exists $places_before [$inst getName]]} {
      puts $stream "[$inst getName] [[$inst getMaster] getName]"
    }
  }
  close $stream
}

# Functional paths within 50 ps of their setup requirement, for the shift session
if {$mode eq "func"} {
  set critical {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max 50 -group_path_count 100000 \
      -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin ne "NULL" && [$db_pin getNet] ne "NULL"} {
        dict set critical [[$db_pin getNet] getName] 1
      }
    }
  }
  set stream [open $critical_file w]
  puts $stream [dict keys $critical]
  close $stream
}
