# New tree cells: where they may stand, and how they are made

# A delay buffer ahead of one load pin, beside it. insert_buffer stops with a crash in this hierarchical database,
# so the buffer is made by odb.
proc delay_ahead {iterm master} {
  set block [ord::get_db_block]
  set name "clock_delay_$::delay_count"
  incr ::delay_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # The net takes its own name: Verilog has one namespace for cells and wires
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [[$iterm getInst] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}


# Macros and hard blockages, where a new buffer may not land
# The rows stop 2 um short of each macro (the floorplan's row halo), so a macro counts 2.5 um larger on every side,
# and boxes that overlap are merged: the macro columns stand their two halos apart, with no row between them, and a
# buffer moved out of one box into the gap was moved again 40 um by the legalizer (try t11).
proc find_obstacles {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - 2500}] [expr {[$box yMin] - 2500}] [expr {[$box xMax] + 2500}] \
        [expr {[$box yMax] + 2500}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set ::obstacles [merge_boxes $boxes]
  utl::info FLW 953 "Obstacles for new tree buffers (um): [join [lmap box $::obstacles {format {(%.1f %.1f %.1f %.1f)} \
    {*}[lmap v $box {expr {$v / 1000.0}}]}] {, }]."
}
proc merge_boxes {boxes} {
  set merged 1
  while {$merged} {
    set merged 0
    set out {}
    foreach box $boxes {
      lassign $box a0 b0 a1 b1
      set joined 0
      for {set i 0} {$i < [llength $out]} {incr i} {
        lassign [lindex $out $i] c0 d0 c1 d1
        if {$a0 <= $c1 && $c0 <= $a1 && $b0 <= $d1 && $d0 <= $b1} {
          lset out $i [list [expr {min($a0, $c0)}] [expr {min($b0, $d0)}] [expr {max($a1, $c1)}] [expr {max($b1, $d1)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend out $box
      }
    }
    set boxes $out
  }
  return $boxes
}

# A buffer between two points (its driver and its loads) takes the side that keeps its longer wire shortest:
# the nearest side put a repeater meant halfway across a macro 90 um from its driver (R12's placement).
proc free_point {x y width height ends} {
  set core [[ord::get_db_block] getCoreArea]
  set gap 500
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach obstacle $::obstacles {
      lassign $obstacle x0 y0 x1 y1
      if {$x + $width <= $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1} continue
      set options {}
      foreach {nx ny} [list [expr {$x0 - $width - $gap}] $y [expr {$x1 + $gap}] $y \
                            $x [expr {$y0 - $height - $gap}] $x [expr {$y1 + $gap}]] {
        if {$nx < [$core xMin] || $nx + $width > [$core xMax] || $ny < [$core yMin] || $ny + $height > [$core yMax]} {
          continue
        }
        set step [expr {abs($nx - $x) + abs($ny - $y)}]
        set reach 0
        foreach end $ends {
          set reach [expr {max($reach, [distance [list $nx $ny] $end])}]
        }
        lappend options [list $reach $step $nx $ny]
      }
      if {[llength $options] == 0} continue
      lassign [lindex [lsort -integer -index 0 [lsort -integer -index 1 $options]] 0] reach step x y
      set moved 1
    }
    if {!$moved} break
  }
  return [list $x $y]
}
proc new_buffer {name master x y {ends {}}} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set buffer [odb::dbInst_create $block $cell $name]
  lassign [free_point $x $y [$cell getWidth] [$cell getHeight] $ends] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}
# A chain from a net to one load pin: its first buffer beside the net's driver, so that the net gains one pin and
# no wire, then a buffer every 60 um at most, each driving one load, each planned from where the one before it
# landed. Returns the chain's buffers.
proc chain_to {source_net iterm} {
  set source [driver_point $source_net]
  set target [pin_point $iterm]
  set steps [expr {max(1, int(ceil(double([distance $source $target]) / $::reach)))}]
  lassign $source x0 y0
  lassign $target x1 y1
  set added {}
  set driver_net $source_net
  for {set k 0} {$k < $steps} {incr k} {
    set name "clock_reach_$::reach_count"
    incr ::reach_count
    set left [expr {$steps - $k + 1}]
    set x [expr {$k == 0 ? $x0 : $x0 + ($x1 - $x0) / $left}]
    set y [expr {$k == 0 ? $y0 : $y0 + ($y1 - $y0) / $left}]
    # The first buffer goes to the free point nearest the driver: planned against both ends, a driver inside a
    # macro block's halo box had its first buffers pushed across the block towards their targets, so that its net
    # ran 83 um over the middle column to one of them (clknet_2_3_0_datapath_clk, 76.4 ps routed at TT) or 39 um
    # to eight of them stacked at the east edge (clknet_3_5__leaf_egress_clk) on R25's 1.125 GHz layout
    set ends [expr {$k == 0 ? [list [list $x0 $y0]] : [list [list $x0 $y0] $target]}]
    set buffer [new_buffer $name $::reach_master $x $y $ends]
    lassign [$buffer getLocation] x0 y0
    set output [new_clock_net "${name}_net"]
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $output
    set driver_net $output
    lappend added $buffer
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $driver_net
  # A step that a macro block kept longer than the reach is a crossing: it gets the crossing's driver and no tap.
  # A port register feed made after the last reach pass ran 85 um across the middle column from a BUFx12f
  # (clock_reach_244_net on the variant's first routed 1.125 GHz layout) and read 58.2 ps of routed slew at TT,
  # where the builder's crossings from a BUFx16f read up to 66.5 ps before the clock round.
  set ends [concat [lmap buffer [lrange $added 1 end] {pin_point [$buffer findITerm A]}] [list $target]]
  foreach buffer $added end $ends {
    if {[distance [driver_point [output_net $buffer]] $end] > $::reach} {
      $buffer swapMaster [[ord::get_db] findMaster $::cross_master]
      dict set ::crossing_nets [[output_net $buffer] getName] 1
    }
  }
  return $added
}

# Tree buffers left without a load
# A port register feed can take the only load of a crossing's near buffer: on the variant's first trees
# clock_cross_1 was left driving an empty net (review T5). Such buffers of this script go with their nets, until
# none is left. The builder's dummy loads are removed before (builder.tcl).
proc remove_idle_tree_buffers {} {
  set removed {}
  while {1} {
    set idle {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![is_tree_cell $inst] || ![string match clock_* [$inst getName]]} continue
      set input [[$inst findITerm A] getNet]
      if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} continue
      set output [output_net $inst]
      if {$output eq "NULL" || [llength [loads $output]] == 0} {
        lappend idle $inst
      }
    }
    if {[llength $idle] == 0} break
    foreach inst $idle {
      set output [output_net $inst]
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        dict unset ::crossing_nets [$output getName]
        odb::dbNet_destroy $output
      }
    }
  }
  utl::info FLW 938 "Removed [llength $removed] tree buffers without a load[expr {[llength $removed] ? ": [join $removed {, }]" : ""}]."
}
