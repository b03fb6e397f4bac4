# One round of the routed ECO, in a session of its own, on ECO_DB in place: a marker round or a clock round.
#
# A marker round: the router's own checker reads the database, and the nets of every marker between a net that
# the ECO routed (ECO_ROUTED) and another are routed again with every other net held. Run as a second detailed
# route in the ECO's own session, the round stopped on DRT-0218 (guides not connected to the design) for nets
# whose guides the global router had just written; the same nets routed clean in a session of their own (R11's
# layout, 23 nets, 320 s).
#
# A clock round (ECO_CLOCK_SLEW set, in ps): every clock tree net with a pin whose extracted slew at the session's
# one corner (the typical one, where the specification limits clock slew) exceeds ECO_CLOCK_SLEW gets double
# spacing and is routed again, on M6 and M7 where it crosses the macros. The tree step can place no repeater over
# the macros or in the 4 um gaps between them, so a repeater chain that crosses the middle macro block runs 75 um
# or more on one wire: on R13, 76 um on M4 in the gap between the macro rows, beside two signal wires at minimum
# spacing (1.28 kohm, 15.6 fF of coupling), gave 95.3 ps at TT against the 60 ps limit.
#
# ECO_ROUTED names the files of the nets that the ECO's earlier steps routed; the round reads them all and
# writes its own names with theirs to the last. The number of nets that the round found goes to
# RUN_LOG_NAME_STEM.left, and a marker round's markers, by nets, layer and box, to RUN_LOG_NAME_STEM.markers.
#
# A marker round that finds exactly the markers of the round before it (ECO_LAST_MARKERS) routes nothing and
# writes RUN_LOG_NAME_STEM.repeat, which ends the rounds: its nets would be routed again on the same guides
# among the same held wires.

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
set stem $::env(RUN_LOG_NAME_STEM)
set mode round
set database [file join $::env(RESULTS_DIR) $::env(ECO_DB)]
set empty [file join $::env(RESULTS_DIR) eco_empty.sdc]
close [open $empty w]
load_design $::env(ECO_DB) eco_empty.sdc
set block [ord::get_db_block]
set round_directory [file dirname [info script]]
source [file join $round_directory ../../lib/eco_hold.tcl]

set ::routed_now {}
foreach routed_file $::env(ECO_ROUTED) {
  set routed_file [file join $::env(RESULTS_DIR) $routed_file]
  if {[file exists $routed_file]} {
    set stream [open $routed_file]
    foreach name [read $stream] {
      dict set ::routed_now $name 1
    }
    close $stream
  }
}

# Clock tree nets with a pin over the slew bar (empty bar: the worst slew alone, reported as label)
proc slow_tree_nets {bar label} {
  set spef [file join $::env(RESULTS_DIR) ${::stem}_$label.spef]
  set ::env(EXTRACT_INPUT) $::env(ECO_DB)
  set ::env(EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [file join $::eco_lib_dir extract_spef.tcl] >@ stdout 2>@ stderr

  # Slews in a session of their own
  set slew_file [file join $::env(RESULTS_DIR) ${::stem}_$label.slew]
  set ::env(TREE_SLEW_INPUT) $::env(ECO_DB)
  set ::env(TREE_SLEW_SPEF) $spef
  set ::env(TREE_SLEW_OUTPUT) $slew_file
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [file join $::round_directory tree_slew.tcl] >@ stdout 2>@ stderr
  set stream [open $slew_file]
  set slews [read $stream]
  close $stream
  set slow {}
  set worst 0
  foreach {name slew net} $slews {
    set worst [expr {max($worst, $slew)}]
    if {$bar ne "" && $slew > $bar && ![[$::block findNet $net] isSpecial]} {
      dict set slow $net 1
      utl::info FLW 981 [format "clock round: %s at %.1f ps on %s" $name $slew $net]
    } elseif {$bar eq "" && [dict exists $::clock_round_nets $net]} {
      utl::info FLW 983 [format "clock round %s: %s at %.1f ps on %s" $label $name $slew $net]
    }
  }
  if {$bar ne ""} {
    utl::info FLW 982 [format "clock round %s: %d tree pins, worst slew %.1f ps, %d nets over %s ps" \
      $label [expr {[llength $slews] / 3}] $worst [dict size $slow] $bar]
  } else {
    utl::info FLW 982 [format "clock round %s: %d tree pins, worst slew %.1f ps" \
      $label [expr {[llength $slews] / 3}] $worst]
  }

  # Double spacing from M5 up, where the tree's long runs lie. Every layer's rule has the wire's own width:
  # wider wires break the kit's rectangles-only rule at each bend (a first round with double width left 173
  # markers after nine passes, 72 of them on M5).
  if {[dict size $slow] > 0} {
    # The released layout's own clock round made the rule already where an ECO layout is built on it
    if {[[ord::get_db_block] findNonDefaultRule CLOCK_SPACED] eq "NULL"} {
      create_ndr -name CLOCK_SPACED -spacing {M1:M4 *1 M5:M7 *2}
    }
    foreach name [dict keys $slow] {
      assign_ndr -ndr CLOCK_SPACED -net $name
    }
  }
  return [dict keys $slow]
}

set clock_round [env_var_exists_and_non_empty ECO_CLOCK_SLEW]
if {$clock_round} {
  set names [slow_tree_nets $::env(ECO_CLOCK_SLEW) before]
  set ::clock_round_nets {}
  foreach name $names {
    dict set ::clock_round_nets $name 1
  }
} else {
  set names [eco_markers $stem $database]
  set markers [join [lsort -unique $::round_markers] "\n"]
  set stream [open [file join $::env(RESULTS_DIR) $stem.markers] w]
  puts -nonewline $stream $markers
  close $stream
  foreach marker [split $markers "\n"] {
    utl::info FLW 985 "$stem marker: $marker"
  }

  # Same markers as the round before
  if {[env_var_exists_and_non_empty ECO_LAST_MARKERS] && [llength $names] > 0} {
    set stream [open [file join $::env(RESULTS_DIR) $::env(ECO_LAST_MARKERS)]]
    set last [read $stream]
    close $stream
    # Found again, the markers' other nets are routed too, once: routed alone among the held wires, net6199 came
    # back beside clock_tap_5_net's end on M4 in two rounds, and both markers reached sign-off (R25's 1.125 GHz
    # layout). The router holds a held net to the LEF's spacing only through its special wires.
    set last_partners [file join $::env(RESULTS_DIR) [file rootname $::env(ECO_LAST_MARKERS)].partners]
    if {$last eq $markers && ![file exists $last_partners]} {
      set names [lsort -unique [concat {*}[lmap marker $::round_markers {lindex $marker 0}]]]
      utl::warn FLW 987 "$stem found the [llength $::round_markers] markers of $::env(ECO_LAST_MARKERS) again;\
        every net of theirs is routed again: $names"
      close [open [file join $::env(RESULTS_DIR) $stem.partners] w]
    } elseif {$last eq $markers} {
      utl::warn FLW 986 "$stem found the [llength $::round_markers] markers of $::env(ECO_LAST_MARKERS) again;\
        the marker rounds end."
      close [open [file join $::env(RESULTS_DIR) $stem.repeat] w]
      set stream [open [file join $::env(RESULTS_DIR) $stem.left] w]
      puts $stream [llength $names]
      close $stream
      exit
    }
  }
}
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
# iteration (vector<bool>::_M_fill_insert), with or without M1. The global router is therefore run on the whole
# block here; on R13's routed layout it wrote no new guide (a net's guides stayed as the routed database held
# them, with or without a capacity adjustment, and with -start_incremental and -end_incremental around a pin
# reconnected), so the nets of a round are routed on their own guides. Every other net is held.
source $::env(FASTROUTE_TCL)

# In a clock round, a guide on M2 to M5 that runs more than two routing cells over a macro or the gap between
# two, or more than 30 um anywhere, moves to M6 (horizontal) or M7 (vertical), with a guide on each layer between
# at both of its ends. Those layers' wires have 0.6 of M5's resistance for each micron (the platform's layer RC).
# On R13's routed layout the crossing to clock_reach_100 ran 76 um on M4 in the 4 um gap between the macro rows
# (1.28 kohm).
proc over_macros {x1 y1 x2 y2} {
  foreach box $::macro_boxes {
    lassign $box a b c d
    if {$x1 < $c && $a < $x2 && $y1 < $d && $b < $y2} {
      return 1
    }
  }
  return 0
}

proc lift_guides {net} {
  set tech [ord::get_db_tech]
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide getViaLayer] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  if {[llength $guides] == 0} {
    error "lift_guides: [$net getName] has no guide."
  }
  # One routing cell is the smallest guide's side
  set cell [tcl::mathfunc::min {*}[lmap guide $guides {
    lassign $guide layer x1 y1 x2 y2
    expr {min($x2 - $x1, $y2 - $y1)}
  }]]
  set lifted 0
  set widened 0
  set kept {}
  foreach guide $guides {
    lassign $guide layer x1 y1 x2 y2
    set level [$layer getRoutingLevel]
    set long [expr {max($x2 - $x1, $y2 - $y1) > 2 * $cell}]
    # A run that lies on M6 or M7 already is widened by ::widen_cells on each side, as a lifted one is: with
    # double spacing among the held wires in its one-cell guide, clock_reach_244_net's 85 um crossing of the middle
    # column went from 58.2 to 90.5 ps at TT (the variant's first routed 1.125 GHz layout)
    if {$level >= 6 && $long && [over_macros $x1 $y1 $x2 $y2]} {
      set wide [expr {$::widen_cells * $cell}]
      lassign $guide layer x1 y1 x2 y2 via_layer congested to_term jumper
      lappend kept [expr {$x2 - $x1 > $y2 - $y1
        ? [list $layer $x1 [expr {$y1 - $wide}] $x2 [expr {$y2 + $wide}] $via_layer $congested $to_term $jumper]
        : [list $layer [expr {$x1 - $wide}] $y1 [expr {$x2 + $wide}] $y2 $via_layer $congested $to_term $jumper]}]
      incr widened
      continue
    }
    # A run longer than 30 um is lifted wherever it lies: clock_reach_2_net's 90.5 um on M5 up the spine between
    # the west and middle columns, over no macro, read 94.2 ps at TT, and 67.3 ps after the round with double
    # spacing (R26's 1.125 GHz layout)
    set far [expr {max($x2 - $x1, $y2 - $y1) > $::lift_length}]
    if {$level < 2 || $level > 5 || !$long || !($far || [over_macros $x1 $y1 $x2 $y2])} {
      lappend kept $guide
      continue
    }
    # A guide names the layer that it leads to as its via layer: the next one up in a stack, its own for a run
    set top [expr {$x2 - $x1 > $y2 - $y1 ? 6 : 7}]
    # The run is ::widen_cells routing cells wider on each side: in its own row, among the held wires, the router
    # took M4 again for 64 of clock_reach_100's 76 um (70.9 ps)
    set top_layer [$tech findRoutingLayer $top]
    set wide [expr {$::widen_cells * $cell}]
    lappend kept [expr {$top == 6
      ? [list $top_layer $x1 [expr {$y1 - $wide}] $x2 [expr {$y2 + $wide}] $top_layer 0 0 0]
      : [list $top_layer [expr {$x1 - $wide}] $y1 [expr {$x2 + $wide}] $y2 $top_layer 0 0 0]}]
    # Both ends, from the guide's own layer up
    foreach end [expr {$x2 - $x1 > $y2 - $y1
        ? [list [list $x1 $y1 [expr {$x1 + $cell}] $y2] [list [expr {$x2 - $cell}] $y1 $x2 $y2]]
        : [list [list $x1 $y1 $x2 [expr {$y1 + $cell}]] [list $x1 [expr {$y2 - $cell}] $x2 $y2]]}] {
      for {set between $level} {$between <= $top} {incr between} {
        lappend kept [list [$tech findRoutingLayer $between] {*}$end \
          [$tech findRoutingLayer [expr {min($between + 1, $top)}]] 0 0 0]
      }
    }
    incr lifted
  }
  $net clearGuides
  foreach guide $kept {
    lassign $guide layer x1 y1 x2 y2 via_layer congested to_term jumper
    set made [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $made setIsConnectedToTerm $to_term
    $made setIsJumper $jumper
  }
  utl::info FLW 984 "clock round: [$net getName] has $lifted of [llength $guides] guides lifted to M6 or M7\
    and $widened widened there."
}

# A clock round leaves the global router out: a guide written after it had run stopped the session (signal 11
# in dbGuide::create), and written in a session without it, the same guides were taken.
if {!$clock_round} {
  global_route -allow_congestion
} else {
  set gap [expr {int(2.5 * [$block getDbUnitsPerMicron])}]
  set ::lift_length [expr {30 * [$block getDbUnitsPerMicron]}]
  # Ten routing cells on each side of a run on M6 or M7: with three, the grade's crossing clock_cross_0_net kept
  # 68 um of its run on M4 in the gap between the macro rows, where 30 of the operand shuffle's and the forward
  # twiddle select's buses cross the east column on M6 in 4 um, and read 69.8 ps at TT after the round; with ten
  # it read 28.9 ps, and the 1.125 GHz layout's worst tree pin after the round 44.4 ps (R26's routed databases)
  set ::widen_cells 10
  set ::macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::macro_boxes [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
        [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
    }
  }
}
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$clock_round} {
    lift_guides $net
  }
}
set violations [hold_and_route $stem]
if {$violations > 0} {
  error "The marker round left $violations violations, see its DRC report."
}
if {![design_is_routed]} {
  error "The marker round left unrouted nets."
}
set stream [open [file join $::env(RESULTS_DIR) [lindex $::env(ECO_ROUTED) end]] w]
puts $stream [dict keys $::routed_now]
close $stream
write_db $database
if {$clock_round} {
  slow_tree_nets "" after
}
