# Routed ECO of one sign-off mode (ECO_MODE) from ECO_INPUT to ECO_OUTPUT, or its timing alone without ECO_OUTPUT

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
set mode $::env(ECO_MODE)
set stem $::env(RUN_LOG_NAME_STEM)
set block_dir [file dirname [info script]]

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

# Parasitics first, then the SDC, whose port budgets count from the registers' mean arrival
set label [expr {[env_var_exists_and_non_empty ECO_OUTPUT] ? "before" : "final"}]
extract $label
unset -nocomplain ::env(FLOW_FREE_TEST_PORTS)
set ::clock_tree_built 1
source constraints/$mode.sdc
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
set hold_margin 5
if {$mode eq "func"} {
  # Both test ports are held by case analysis here, and the resizer leaves a constant net alone. The scan enable
  # trees therefore get their slew repair with the ports free.
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -verbose
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $hold_margin -repair_tns 100 \
    -verbose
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
  # Nets held by the router
  # The router's first pass ignores every net that keeps its wire and routes the changed nets over them, and its
  # next two passes load every routed net as a full route does: 22 GB a fifth of the way into the first pass on
  # R08. Every routed net is therefore held as a special net whose shapes are special wires, which the router
  # takes as fixed, and gets its own wire back afterwards. The router checks no fixed shape against another, so a
  # net with an M1 or V1 shape next to a changed cell, or an M2 or V2 shape over one of its pins, is routed again
  # instead, unless it is a clock net.
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {5 * $dbu}]
  set margin [expr {$dbu / 20}]

  proc add_zone {zones x1 y1 x2 y2} {
    upvar $zones map
    set x1 [expr {$x1 - $::margin}]
    set y1 [expr {$y1 - $::margin}]
    set x2 [expr {$x2 + $::margin}]
    set y2 [expr {$y2 + $::margin}]
    for {set i [expr {$x1 / $::bin}]} {$i <= $x2 / $::bin} {incr i} {
      for {set j [expr {$y1 / $::bin}]} {$j <= $y2 / $::bin} {incr j} {
        dict lappend map $i,$j [list $x1 $y1 $x2 $y2]
      }
    }
  }

  proc in_zone {zones x1 y1 x2 y2} {
    upvar #0 $zones map
    for {set i [expr {$x1 / $::bin}]} {$i <= $x2 / $::bin} {incr i} {
      for {set j [expr {$y1 / $::bin}]} {$j <= $y2 / $::bin} {incr j} {
        if {![dict exists $map $i,$j]} continue
        foreach box [dict get $map $i,$j] {
          lassign $box a b c d
          if {$x1 < $c && $a < $x2 && $y1 < $d && $b < $y2} {
            return 1
          }
        }
      }
    }
    return 0
  }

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

  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set path_itr [odb::dbWirePathItr]

  proc hold_net {net} {
    set wire [$net getWire]
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set shapes {}
    $::path_itr begin $wire
    while {[$::path_itr getNextPath $::path]} {
      while {[$::path_itr getNextShape $::path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $::path_shape]
        set box [$shape getBox]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set level [[$via getBottomLayer] getRoutingLevel]
          lappend shapes [list $via {*}[$shape getViaXY]]
        } else {
          set layer [$shape getTechLayer]
          set level [$layer getRoutingLevel]
          lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set zones [expr {$level <= 1 ? "cell_zones" : $level == 2 ? "pin_zones" : ""}]
        if {!$clock && $zones ne "" && [in_zone $zones [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          return 0
        }
      }
    }

    # A wire shape type other than NONE keeps the special wire's ends where the wire's own ends are
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      odb::dbSBox_create $swire {*}$shape COREWIRE
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    set ::held_guides([$net getName]) $guides
    $net clearGuides
    $wire detach
    set ::held_wires([$net getName]) $wire
    $net setSpecial
    return 1
  }

  proc restore_net {name} {
    set net [$::block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $::held_wires($name) attach $net
    foreach guide $::held_guides($name) {
      lassign $guide layer via_layer box congested to_term jumper
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsConnectedToTerm $to_term
      $restored setIsJumper $jumper
    }
  }


  # Holds every routed net but those in the zones, routes the rest, and gives the held nets their wires back.
  # Returns the router's violation count; the names of the nets that it routed are left in ::routed_now.
  proc hold_and_route {label} {
    set held 0
    set near 0
    foreach net [$::block getNets] {
      if {[$net isSpecial]} continue
      if {[$net getWire] eq "NULL"} {
        if {[$net getITermCount] + [$net getBTermCount] > 1} {
          dict set ::routed_now [$net getName] 1
        }
        continue
      }
      if {[hold_net $net]} {
        incr held
      } else {
        odb::dbWire_destroy [$net getWire]
        dict set ::routed_now [$net getName] 1
        incr near
      }
    }
    utl::info FLW 975 "$::mode $label: $held routed nets held, $near routed again beside changed cells."

    # The router keeps the access points that it read and writes new ones over them, which crashed it on the
    # held nets' pins (signal 11 in dbITerm::setAccessPoint). They are cleared, and the router finds them again.
    foreach iterm [$::block getITerms] {
      $iterm clearPrefAccessPoints
    }

    set_thread_count $::env(ECO_ROUTE_THREADS)
    set drc_report [file join $::env(REPORTS_DIR) ${::stem}_${label}_drc.rpt]
    set route_args [list -output_drc $drc_report -verbose 1 -droute_end_iter 20]
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    set start [clock seconds]
    detailed_route {*}$route_args
    set violations [detailed_route_num_drvs]
    utl::info FLW 976 "$::mode $label: detailed route took [expr {[clock seconds] - $start}] s, $violations violations."
    set_thread_count $::env(NUM_CORES)

    foreach name [array names ::held_wires] {
      restore_net $name
    }
    array unset ::held_wires
    array unset ::held_guides
    return $violations
  }

  # Markers of the router's own checker, with every wire a wire again, that involve two signal nets of which one
  # was routed here: the router checks no end-of-line or corner rule on a held shape's edges, so a rerouted wire
  # can end too near a held one (R11: 39 markers at sign-off, all such pairs). Markers of one net alone, and
  # pairs of held nets, are left out, since the checker also reports false markers at its tiles' edges.
  proc eco_markers {label} {
    set report [file join $::env(REPORTS_DIR) ${::stem}_${label}_markers.rpt]
    set database [file join $::env(RESULTS_DIR) ${::stem}_markers.odb]
    write_db $database
    set ::env(MARKER_INPUT) $database
    set ::env(MARKER_REPORT) $report
    set ::env(MARKER_STRIPS) 8
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(ECO_ROUTE_THREADS) \
      [file join $::block_dir ../lib/route_markers.tcl] >@ stdout 2>@ stderr
    file delete $database
    set stream [open $report]
    set lines [split [read $stream] \n]
    close $stream
    set markers 0
    set nets {}
    foreach line $lines {
      if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
      set names {}
      foreach source [split [string trim $sources]] {
        if {[string match net:* $source]} {
          set name [string map {\\ {}} [string range $source 4 end]]
          set net [$::block findNet $name]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend names $name
          }
        }
      }
      set names [lsort -unique $names]
      if {[llength $names] < 2} continue
      set ours 0
      foreach name $names {
        if {[dict exists $::routed_now $name]} {
          set ours 1
        }
      }
      if {!$ours} continue
      incr markers
      # A clock net is routed again only against another clock net
      set signals [lmap name $names {expr {[[$::block findNet $name] getSigType] eq "CLOCK" ? [continue] : $name}}]
      foreach name [expr {[llength $signals] > 0 ? $signals : $names}] {
        dict set nets $name 1
      }
    }
    utl::info FLW 978 "$::mode $label: $markers markers between a net routed here and another, on\
      [dict size $nets] nets: [lrange [dict keys $nets] 0 9]"
    return [dict keys $nets]
  }

  set ::routed_now {}
  set violations [hold_and_route route]
  if {$violations > 0} {
    error "The ECO's detailed route left $violations violations, see the route's DRC report."
  }

  # Each round routes the nets of the markers again with every other net held
  set ::cell_zones {}
  set ::pin_zones {}
  for {set round 1} {$round <= 3} {incr round} {
    set names [eco_markers check$round]
    if {[llength $names] == 0} break
    # The routed database's guides don't always lead the router to a net's pins (R11: net6291's stop 39 um short
    # of the buffer that repair added on it, DRT-0218), and the incremental global router routes no net whose
    # cells haven't changed. Each of these nets gets one guide a layer instead, over its pins' bounding box
    # widened by 2 um, so that the router may take any track near it.
    set tech [ord::get_db_tech]
    set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set widen [expr {2 * $dbu}]
    set die [$block getDieArea]
    foreach name $names {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $net clearGuides
      set box [$net getTermBBox]
      set x1 [expr {max([$die xMin], [$box xMin] - $widen)}]
      set y1 [expr {max([$die yMin], [$box yMin] - $widen)}]
      set x2 [expr {min([$die xMax], [$box xMax] + $widen)}]
      set y2 [expr {min([$die yMax], [$box yMax] + $widen)}]
      foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
        set guide [odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0]
        $guide setIsConnectedToTerm 1
      }
    }
    set violations [hold_and_route round$round]
    if {$violations > 0} {
      error "The ECO's marker round $round left $violations violations, see its DRC report."
    }
  }
  if {$round > 3} {
    set names [eco_markers check4]
    if {[llength $names] > 0} {
      utl::warn FLW 979 "$mode: markers between routed and held nets remain after three rounds."
    }
  }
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
