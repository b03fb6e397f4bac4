# Port registers on the mean
# Sign-off holds every register on a path from or to a port within 44.45 ps of the mean arrival, scan chain ends
# included (R08 missed on the last flop of chain 14, which a search for stream ports alone did not find). The set
# is taken from the timing graph: registers in the fanout of every input but the clocks, the test ports and the
# resets, and in the fanin of every output.
proc port_registers {} {
  set found {}
  foreach port [get_ports -filter "direction==input"] {
    if {[get_name $port] in {core_clk apb_pclk scan_en test_mode core_rst_n apb_presetn}} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled] {
      lappend found [get_cells -of_objects $pin]
    }
  }
  foreach port [get_ports -filter "direction==output"] {
    foreach pin [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled] {
      if {![get_property $pin is_port]} {
        lappend found [get_cells -of_objects $pin]
      }
    }
  }
  set registers {}
  foreach cell [lsort -unique $found] {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name==CLK"]
    if {[llength $clock_pin] == 1 && "core_clk" in [get_name [get_property $clock_pin clocks]]} {
      lappend registers [sta::sta_to_db_inst $cell]
    }
  }
  # By name: sorted as object handles, the list followed memory addresses, and the leaves built from it were fed
  # in another order on every run (a rebuild of R13's tree from an empty build folder differed from R13 there)
  set by_name {}
  foreach inst $registers {
    dict set by_name [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
}

# Late port register leaves
# The reach chains leave the leaves at the far end of a gated tree late: the egress east leaves, whose registers
# drive m_axis, came 54 to 105 ps after the mean at SS (estimated after the tree, reach of 60 um). A leaf buffer
# whose port registers land more than 15 ps after the mean is fed instead by a chain of its own from a net higher
# up its own branch, up to its gate's output: each such net is tried from the nearest up, and the leaf keeps the
# one that brings its registers nearest the mean. Fed straight from their gate, the egress east leaves came up to
# 101 ps early, and the gate's added load made the rest of its tree 70 ps late. Leaves that come early get delays
# below.
proc ancestor_nets {leaf} {
  set nets {}
  set net [[$leaf findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver [driver_inst $net]
    # Up to the gate, or for the ungated registers up to the trunk's first net (the port drives one buffer); the
    # walk had ended with nothing there, and left the ungated port register leaves 34 to 53 ps late (try t11)
    if {$driver eq ""} {
      return [lrange $nets 0 end-1]
    }
    if {[is_gate $driver]} {
      return $nets
    }
    if {![is_tree_cell $driver]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
    lappend nets $net
  }
  return {}
}

# The chain's first buffer stands beside the source net's driver, so that the source net gains one pin and no
# wire: nine chains whose first buffers stood 70 um out on one net loaded it with their wire and pins, and saw
# 117 ps of slew at TT (R12). The rest of the chain has a buffer every 60 um at most, each driving one load.
proc feed_leaf {leaf source_net} {
  return [chain_to $source_net [$leaf findITerm A]]
}

proc unfeed_leaf {leaf old_net added} {
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $old_net
  foreach buffer [lreverse $added] {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# The nets are tried from the nearest up, from the given one on; the search ends at the first that brings the
# registers early. An early leaf costs a quarter of its offset, since early leaves get delay buffers below, and
# a late one its whole offset: on R12's placement the egress east leaves stayed 25 to 30 ps late on one net, where
# the next one up brought them 48 ps early. Returns the best offset, the index of its net (-1 for none better
# than the leaf as it is) and the buffers added for it.
proc feed_cost {offset} {
  return [expr {$offset >= 0 ? $offset : -0.25 * $offset}]
}

proc feed_best {leaf pins old_net nets first before} {
  set best $before
  set best_index -1
  for {set index $first} {$index < [llength $nets]} {incr index} {
    set added [feed_leaf $leaf [lindex $nets $index]]
    estimate_parasitics -placement
    set offset [expr {[group_mean $pins] - $::port_mean}]
    unfeed_leaf $leaf $old_net $added
    if {[feed_cost $offset] < [feed_cost $best]} {
      set best $offset
      set best_index $index
    }
    if {$offset < 0} break
  }
  set added {}
  if {$best_index >= 0} {
    set added [feed_leaf $leaf [lindex $nets $best_index]]
  }
  estimate_parasitics -placement
  return [list $best $best_index $added]
}

# Leaf buffers whose port registers land more than 15 ps after the mean, as a dict {leaf keys}
proc late_port_leaves {groups mean} {
  set late {}
  dict for {key group} $groups {
    set offset [expr {[group_mean [dict get $group pins]] - $mean}]
    if {$offset > 15e-12} {
      set leaf [driver_inst [[lindex [dict get $group iterms] 0] getNet]]
      if {$leaf ne "" && [is_tree_cell $leaf]} {
        dict lappend late [$leaf getName] $key
      }
    }
  }
  return $late
}

proc port_register_leaves {} {
  set block [ord::get_db_block]
  set port_register_insts [port_registers]

  # Port registers more than 15 ps before the mean arrival, which the port budgets count from, get delay buffers of
  # their own, one at a time for each leaf. Late ones stay where the builder put them: moved up the tree, port
  # registers left long clock wires and 159 ps of clock slew at TT (R08), and given leaf buffers of their own beside
  # the old ones they came out later still. The registers of one leaf are taken in squares of the leaf reach, so that
  # the buffer at their centroid drives them within reach: one leaf's port registers along the south edge spanned
  # 154 um (R11).
  set mean [expr {[mean_clock_arrival core_clk slow] * 1e-12}]
  set leaves {}
  foreach inst $port_register_insts {
    lassign [pin_point [$inst findITerm CLK]] x y
    set key [list [[[$inst findITerm CLK] getNet] getName] [expr {$x / $::leaf_reach}] [expr {$y / $::leaf_reach}]]
    dict lappend leaves $key $inst
  }
  set groups {}
  dict for {key insts} $leaves {
    dict set groups $key [dict create iterms [lmap inst $insts {$inst findITerm CLK}] \
      pins [lmap inst $insts {string cat [$inst getName] /CLK}] added 0 head {} first {} last {}]
  }

  # Late leaves are fed in rounds, every port register leaf measured again before each, since each feed adds a pin
  # to its source net and so makes the other leaves on that net later: on the variant's first 1.125 GHz tree, two
  # egress leaves that were not late before twelve others were fed from their source net ended 45.6 and 46.3 ps
  # after the mean, past the 44.45 ps bar. A leaf fed already is tried again from a net higher up.
  set ::port_mean $mean
  set fed {}
  set lines {}
  for {set round 0} {$round < 3} {incr round} {
    set late_leaves [late_port_leaves $groups $mean]
    if {[dict size $late_leaves] == 0} break
    dict for {name keys} $late_leaves {
      set leaf [$block findInst $name]
      set pins [concat {*}[lmap key $keys {dict get $groups $key pins}]]
      set now [expr {[group_mean $pins] - $mean}]
      if {[dict exists $fed $name]} {
        lassign [dict get $fed $name] old_net nets index added
        if {$index + 1 >= [llength $nets]} continue
        unfeed_leaf $leaf $old_net $added
        set first [expr {$index + 1}]
      } else {
        set old_net [[$leaf findITerm A] getNet]
        set nets [ancestor_nets $leaf]
        set index -1
        set first 0
      }
      lassign [feed_best $leaf $pins $old_net $nets $first $now] best new_index new_added
      if {$new_index < 0 && $index >= 0} {
        # Nothing higher up is nearer the mean: the leaf goes back on its earlier source
        set new_index $index
        set new_added [feed_leaf $leaf [lindex $nets $index]]
        estimate_parasitics -placement
        set best [expr {[group_mean $pins] - $mean}]
      }
      if {$new_index < 0} {
        lappend lines [format "round %d %s %+.1f ps: kept as it was" $round $name [expr {$now * 1e12}]]
        continue
      }
      dict set fed $name [list $old_net $nets $new_index $new_added]
      lappend lines [format "round %d %s %+.1f ps to %+.1f ps, fed from %s with %d buffers" $round $name \
        [expr {$now * 1e12}] [expr {$best * 1e12}] [[lindex $nets $new_index] getName] [llength $new_added]]
    }
  }
  utl::info FLW 957 "Late port register leaves fed from higher up:\n[join $lines \n]"
  set left [late_port_leaves $groups $mean]
  if {[dict size $left] > 0} {
    utl::warn FLW 954 "[dict size $left] port register leaves stay over 15 ps after the mean:\n[join [dict keys $left] \n]"
  }

  set ::inserted 0
  for {set round 0} {$round < 10} {incr round} {
    set changed 0
    # All leaves are measured before any moves, so that the timing is updated once a round
    set measured {}
    dict for {key group} $groups {
      dict set measured $key [expr {[group_mean [dict get $group pins]] - $mean}]
    }
    dict for {key group} $groups {
      dict with group {
        set offset [dict get $measured $key]
        if {$first eq ""} {
          set first $offset
        }
        set last $offset
        if {$offset < -15e-12 && $added < 8} {
          # The buffer that drives the registers is a strong one at their centroid: a BUFx2 beside the first of
          # them left 182 ps of clock slew at TT on R08. Further delay goes ahead of it.
          if {$added == 0} {
            set buffer [delay_ahead [lindex $iterms 0] BUFx12f_ASAP7_75t_L]
            set sum_x 0
            set sum_y 0
            foreach iterm $iterms {
              set box [[$iterm getInst] getBBox]
              incr sum_x [$box xMin]
              incr sum_y [$box yMin]
            }
            $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
            set net [[$buffer findITerm Y] getNet]
            foreach iterm [lrange $iterms 1 end] {
              $iterm disconnect
              $iterm connect $net
            }
            set head [$buffer findITerm A]
          } else {
            delay_ahead $head $::delay_master
          }
          incr added
          incr ::inserted
          set changed 1
        }
      }
      dict set groups $key $group
    }
    if {!$changed} break
    estimate_parasitics -placement
  }

  set offsets {}
  dict for {key group} $groups {
    dict with group {
      lappend offsets [format "%s %d registers %+.1f ps, %d buffers: %+.1f ps" $key [llength $pins] \
        [expr {$first * 1e12}] $added [expr {$last * 1e12}]]
    }
  }
  utl::info FLW 964 "Port register leaves against the mean of [format %.1f [expr {$mean * 1e12}]] ps:\n[join $offsets \n]"
  utl::info FLW 962 "[llength $port_register_insts] port registers; $::inserted delay buffers inserted ahead of them."
}
