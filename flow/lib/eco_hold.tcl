# Routed ECO's held routing: every routed net but those to be routed again is held as a special net while the
# router runs, and gets its own wire back afterwards; and the markers of the router's own checker that involve a
# net routed here. Sourced by eco.tcl and eco_round.tcl, which set ::block, ::stem and ::mode.
#
# The router's first pass ignores every net that keeps its wire and routes the changed nets over them, and its
# next two passes load every routed net as a full route does: 22 GB a fifth of the way into the first pass on
# R08. Every routed net is therefore held as a special net whose shapes are special wires, which the router
# takes as fixed. The router checks no fixed shape against another, so eco.tcl has a net with an M1 or V1 shape
# next to a changed cell, or an M2 or V2 shape over one of its pins, routed again instead, unless it is a clock
# net (the zones below; empty in a marker round).

set ::eco_lib_dir [file dirname [info script]]
set ::cell_zones {}
set ::pin_zones {}
set dbu [$::block getDbUnitsPerMicron]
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
    # The box is kept as its corners: the Rect object that getBox returns does not outlive the route (a round
    # stopped on an invalid command name where it restored one)
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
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
    lassign $guide layer via_layer x1 y1 x2 y2 congested to_term jumper
    set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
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
proc eco_markers {label database} {
  set report [file join $::env(REPORTS_DIR) ${::stem}_${label}_markers.rpt]
  set ::env(MARKER_INPUT) $database
  set ::env(MARKER_REPORT) $report
  set ::env(MARKER_STRIPS) 8
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(ECO_ROUTE_THREADS) \
    [file join $::eco_lib_dir route_markers.tcl] >@ stdout 2>@ stderr
  set stream [open $report]
  set lines [split [read $stream] \n]
  close $stream
  set markers 0
  set nets {}
  set ::round_markers {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set names {}
    foreach source [split [string trim $sources]] {
      if {[string match net:* $source]} {
        # The checker writes a name as the database holds it, with its brackets escaped (R13's three markers
        # on such nets were dropped here while their backslashes were stripped)
        set name [string range $source 4 end]
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
          set name [string map {\\ {}} $name]
          set net [$::block findNet $name]
        }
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
    set place [lindex $lines [expr {$index + 1}]]
    if {![regexp {bbox = (\(.*\)) on Layer (\S+)} $place -> box layer]} {
      error "eco_markers: unread marker box '$place'"
    }
    lappend ::round_markers [list $names $layer $box]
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

