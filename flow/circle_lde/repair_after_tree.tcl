# After the clock tree: every gated branch, the ungated registers and the APB clock on one mean arrival, port
# registers on that mean, port budgets from the built tree, then slew, setup and hold repair

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set ::delay_count 0

# Clock tree structure
# A clock sink is a register's or a macro's clock pin, or a gate's clock input. Each sink belongs to a group: the
# gate's name for the gate and everything below it, or the clock's name for a register on no gate.
proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
}

# Groups below a load pin, as a dict {group 1}, and the sink pins of each group in ::group_pins
proc groups_below {iterm group} {
  set inst [$iterm getInst]
  if {[is_tree_cell $inst]} {
    set net [output_net $inst]
    set found {}
    if {$net ne "NULL"} {
      foreach load [loads $net] {
        set found [dict merge $found [groups_below $load $group]]
      }
    }
    dict set ::labels [$iterm getName] $found
    return $found
  }
  if {[is_gate $inst]} {
    if {[$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} {
      return {}
    }
    set name [$inst getName]
    set net [[$inst findITerm GCLK] getNet]
    foreach load [loads $net] {
      groups_below $load $name
    }
    set found [dict create $name 1]
    dict set ::labels [$iterm getName] $found
    return $found
  }
  # A register's or a macro's clock pin
  set master [$inst getMaster]
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] ne "CLOCK" && ![$master isBlock] && [$mterm getName] ne "CLK"} {
    return {}
  }
  dict lappend ::group_pins $group [$iterm getName]
  set found [dict create $group 1]
  dict set ::labels [$iterm getName] $found
  return $found
}

proc map_tree {clock} {
  set ::labels {}
  set ::group_pins {}
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  foreach load [loads $net] {
    groups_below $load $clock
  }
  return $net
}

# Mean slow-corner arrival over a group's sink pins, in seconds
proc group_mean {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      utl::warn FLW 966 "No timing pin for $name."
      continue
    }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $found {
      if {[dict exists $corners slow]} {
        set sum [expr {$sum + [dict get $corners slow]}]
        incr count
      }
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# The highest load pins whose whole fanout lies in one group
proc group_heads {net group} {
  set heads {}
  foreach load [loads $net] {
    set name [$load getName]
    if {![dict exists $::labels $name]} continue
    set below [dict get $::labels $name]
    if {![dict exists $below $group]} continue
    if {[dict size $below] == 1} {
      lappend heads $load
    } else {
      lappend heads {*}[group_heads [output_net [$load getInst]] $group]
    }
  }
  return $heads
}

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

# Group balance
# The tree builder gives the gates one tree and the ungated registers another, and balances the two with chains
# of delay buffers that it places wherever its topology puts them: over the macros, the legalizer moved them up
# to 80 um and the routed macro clocks came 110 ps later than estimated (R05). Those chains are removed, and each
# group whose mean arrival at SS is early gets delay buffers beside its head instead, until it is within 10 ps
# of the latest group of its clock. The APB clock is brought to the core clock's latest group too, since shift
# mode times the paths between the two clocks as synchronous.
set ::delay_master BUFx2_ASAP7_75t_L

# The builder's own delay buffers come out first: each one's loads go back to the net that feeds it
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [lindex [split [$inst getName] /] end]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach load [loads $output] {
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
utl::info FLW 968 "Removed $removed delay buffers of the tree builder."

# Clock slew
# A gate drives its macro's clock pin alone, and an ICGx2 left 79 ps of slew there at TT against sign-off's
# 60 ps: each macro clock pin gets a clock buffer beside its gate, before the groups are balanced.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ne "clk"} continue
    set gate [driver_inst $net]
    set buffer [delay_ahead $iterm BUFx12f_ASAP7_75t_L]
    set box [$gate getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
  }
}

# Clock top by plan
# The builder puts its root buffer at the centroid of the group heads, 164 um north of the clock port on the south
# edge, and the datapath gate's tree, the largest group, then hangs 60 um back south (R08: 123 ps from the port to
# the root buffer, 255 ps to the datapath gate). The levels above the group heads are replaced by a trunk of
# BUFx16f from the port north to a root buffer, whose net feeds every head, one buffer every 54 um, within the
# reach below: with one
# every 90 um the trunk's inputs saw up to 122 ps of slew at TT once routed (R11).
set ::trunk_master BUFx16f_ASAP7_75t_L
set ::trunk_step 54000
set ::head_near 20000
# A new buffer never lands on a macro or its halo: it moves to the nearest side outside them. Planned on the
# straight line across a macro, chain buffers were moved up to 40 um by the legalizer, past their reach, after the
# estimates that placed them had been read (R12's placement).
# The rows stop 2 um short of each macro (the floorplan's row halo), so a macro counts 2.5 um larger on every side,
# and boxes that overlap are merged: the macro columns stand their two halos apart, with no row between them, and a
# buffer moved out of one box into the gap was moved again 40 um by the legalizer (try t11).
set ::obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::obstacles [list [expr {[$box xMin] - 2500}] [expr {[$box yMin] - 2500}] [expr {[$box xMax] + 2500}] \
      [expr {[$box yMax] + 2500}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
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
set ::obstacles [merge_boxes $::obstacles]
utl::info FLW 953 "Obstacles for new tree buffers (um): [join [lmap box $::obstacles {format {(%.1f %.1f %.1f %.1f)} \
  {*}[lmap v $box {expr {$v / 1000.0}}]}] {, }]."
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
    set buffer [new_buffer $name $::reach_master $x $y [list [list $x0 $y0] $target]]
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
  return $added
}
proc rebuild_top {clock anchor} {
  set block [ord::get_db_block]
  set port_net [map_tree $clock]
  set heads {}
  foreach group [dict keys $::group_pins] {
    lappend heads {*}[group_heads $port_net $group]
  }
  set head_names [lmap head $heads {$head getName}]

  # Tree cells above the heads
  set above {}
  set nets [list $port_net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach load [loads $net] {
      if {[$load getName] in $head_names} continue
      set inst [$load getInst]
      if {[is_tree_cell $inst]} {
        lappend above $inst
        set output [output_net $inst]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  foreach head $heads {
    $head disconnect
  }
  foreach inst $above {
    set output [output_net $inst]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }

  # Trunk: up from the port, then across to the anchor, in equal steps of at most the trunk step along that path.
  # Stepping up alone left the last hop across to the anchor 97 um long, which the reach pass then cut with two
  # repeaters, one of them beside the root buffer (R12's placement).
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {[$box yMax] + 1000}]
  lassign $anchor x1 y1
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil(double($length) / $::trunk_step)))}]
  set points [list [list $x0 $y0]]
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {$length * $k / $count}]
    if {$along <= $rise} {
      lappend points [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
    } else {
      set across [expr {$along - $rise}]
      lappend points [list [expr {$x0 + ($x1 > $x0 ? $across : -$across)}] $y1]
    }
  }
  set driver_net $port_net
  set index 0
  foreach point $points {
    lassign $point x y
    set buffer [new_buffer "${clock}_trunk_$index" $::trunk_master $x $y [list [list $x0 $y0] $anchor]]
    set output [new_clock_net "${clock}_trunk_${index}_net"]
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $output
    set driver_net $output
    incr index
  }
  # Heads within 20 um hang on the root net. Each farther head gets a chain of its own that starts beside the
  # root buffer, so that the root net carries no long wire: hung on the root net with the reach pass's chains and
  # the slew pass's taps added to it, the egress gate's path from the root zigzagged through eight buffers over
  # 137 um and came 100 ps later than the datapath gate's, and every other group was delayed to match it (R12's
  # placement).
  set root [driver_point $driver_net]
  set chained 0
  foreach head $heads {
    if {[distance $root [pin_point $head]] <= $::head_near} {
      $head connect $driver_net
    } else {
      incr chained [llength [chain_to $driver_net $head]]
    }
  }
  utl::info FLW 961 "Clock $clock: [llength $above] cells above [llength $heads] group heads replaced by a trunk of\
    $index buffers to [format {%.1f %.1f} [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]] and $chained\
    buffers in chains to the heads."
}

# Gates at their trees' roots
# An ICGx2 placed at the centroid of its registers drove a wire of up to 60 um to its tree's first buffer, which
# the builder puts elsewhere (the egress gate: 55 ps). Each gate with a tree of its own moves beside that buffer,
# so the root net's strong buffers carry the distance, and gates of large trees become ICGx4.
foreach inst [$block getInsts] {
  if {![is_gate $inst]} continue
  set gclk [[$inst findITerm GCLK] getNet]
  set gate_loads [loads $gclk]
  if {[llength $gate_loads] != 1} continue
  set first [[lindex $gate_loads 0] getInst]
  if {![is_tree_cell $first] || [$first getName] eq "" || [string match clock_delay_* [$first getName]]} continue
  set box [$first getBBox]
  $inst setLocation [$box xMin] [expr {[$box yMin] - [[$inst getMaster] getHeight]}]
  $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
}

# Leaves within reach
# A leaf buffer of the builder can drive registers 50 um away (the egress bank's leaves, R08), whose clock pins
# then see the slew of the whole wire. Registers farther than 40 um from their leaf buffer get a sibling buffer
# at their centroid, fed from the same net as the leaf buffer, so that their arrival keeps its level. A reach of
# 25 um split 752 leaves and skewed neighbours enough to add 1,500 hold buffers.
# A leaf here is a buffer of the tree whose loads are all register clock pins. A buffer with any other load is
# left alone: taken for a leaf, data buffers with register loads got siblings on nets typed as clock nets, which
# repair then skipped (R11: 464 of 468 siblings, one of them 0.329 ns of data slew at sign-off). A sibling also
# stays within reach of the driver of the leaf's own input, or the wire to it would carry the same slew one level
# up (R11: 177 ps at TT into the sibling of a builder's wire repeater, 130 um from its driver); such leaves get
# repeaters from the reach pass instead.
set ::leaf_reach 40000
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {int($x)}] [expr {int($y)}]]
}
# The point that drives a net: its driver's output pin, or the clock port's pin
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [pin_point $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc is_register_clock {iterm} {
  set inst [$iterm getInst]
  return [expr {![is_tree_cell $inst] && ![is_gate $inst] && ![[$inst getMaster] isBlock]
                && [[$iterm getMTerm] getName] eq "CLK"}]
}
proc split_far_leaves {} {
  set block [ord::get_db_block]
  set added 0
  set skipped 0
  foreach inst [$block getInsts] {
    if {![is_tree_cell $inst]} continue
    set output [output_net $inst]
    if {$output eq "NULL"} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} continue
    set point [pin_point [$inst findITerm A]]
    set far {}
    set leaf 1
    foreach load [loads $output] {
      if {![is_register_clock $load]} {
        set leaf 0
        break
      }
      if {[distance [pin_point $load] $point] > $::leaf_reach} {
        lappend far $load
      }
    }
    if {!$leaf || [llength $far] == 0} continue
    set sum_x 0
    set sum_y 0
    foreach load $far {
      lassign [pin_point $load] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $far]
    set centroid [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set source [driver_point $input]
    if {$source eq "" || [distance $source $centroid] > $::leaf_reach} {
      incr skipped
      continue
    }
    set name "[$inst getName]_reach"
    set sibling [new_buffer $name [[$inst getMaster] getName] {*}$centroid]
    set net [new_clock_net "${name}_net"]
    [$sibling findITerm A] connect $input
    [$sibling findITerm Y] connect $net
    foreach load $far {
      $load disconnect
      $load connect $net
    }
    incr added
  }
  utl::info FLW 963 "Added $added leaf buffers within reach of their registers; $skipped leaves with far\
    registers left to the reach pass."
}
split_far_leaves

# Nets within reach
# The builder's upper levels and its own wire repeaters leave clock nets of up to 170 um, whose far inputs saw
# up to 197 ps of slew at TT once routed (R11, the egress east leaves 48 um and more from their branch buffer).
# Every net of the trees therefore reaches its loads within 60 um of its driver: farther loads are gathered
# into clusters, each within 60 um of its farthest load, and each cluster gets a chain of tree buffers from
# the driver, one every 60 um at most, the last at the cluster's centroid. The chain's delay takes the place
# of the long wire's, and the groups are balanced afterwards.
set ::reach 60000
set ::reach_master BUFx12f_ASAP7_75t_L
set ::reach_count 0
proc tree_nets {clock} {
  set nets {}
  set queue [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach load [loads $net] {
      set inst [$load getInst]
      if {[is_tree_cell $inst]} {
        set output [output_net $inst]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[is_gate $inst] && [[$load getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $nets
}
proc reach_net {net} {
  set source [driver_point $net]
  if {$source eq ""} {
    return 0
  }
  set far {}
  foreach load [loads $net] {
    set point [pin_point $load]
    set away [distance $point $source]
    if {$away > $::reach} {
      lappend far [list $away $load {*}$point]
    }
  }
  set chains 0
  set far [lsort -integer -decreasing -index 0 $far]
  while {[llength $far] > 0} {
    lassign [lindex $far 0] away seed seed_x seed_y
    set cluster {}
    set rest {}
    foreach entry $far {
      lassign $entry away load x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $::reach} {
        lappend cluster $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    foreach entry $cluster {
      incr sum_x [lindex $entry 2]
      incr sum_y [lindex $entry 3]
    }
    set x1 [expr {$sum_x / [llength $cluster]}]
    set y1 [expr {$sum_y / [llength $cluster]}]
    lassign $source x0 y0
    set steps [expr {max(1, int(ceil(double([distance $source [list $x1 $y1]]) / $::reach)))}]
    set driver_net $net
    # Each buffer is planned from where the one before it landed. The last stands at the cluster's centroid and
    # drives it; a single load is driven by the repeater before it instead, since a buffer beside it would add
    # its delay and no reach.
    set single [expr {[llength $cluster] == 1}]
    for {set k 1} {$k <= $steps - $single} {incr k} {
      set name "clock_reach_$::reach_count"
      incr ::reach_count
      set left [expr {$steps - $k + 1}]
      set buffer [new_buffer $name $::reach_master [expr {$x0 + ($x1 - $x0) / $left}] \
        [expr {$y0 + ($y1 - $y0) / $left}] [list [list $x0 $y0] [list $x1 $y1]]]
      lassign [$buffer getLocation] x0 y0
      set output [new_clock_net "${name}_net"]
      [$buffer findITerm A] connect $driver_net
      [$buffer findITerm Y] connect $output
      set driver_net $output
    }
    foreach entry $cluster {
      set load [lindex $entry 1]
      $load disconnect
      $load connect $driver_net
    }
    incr chains
  }
  return $chains
}
proc reach_pass {label} {
  set before $::reach_count
  set chains 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set added 0
    foreach clock {core_clk apb_pclk} {
      foreach net [tree_nets $clock] {
        incr added [reach_net $net]
      }
    }
    incr chains $added
    if {$added == 0} break
  }
  utl::info FLW 969 "$label: [expr {$::reach_count - $before}] repeaters in $chains chains to loads beyond reach."
}

# Slew by estimate
# Within reach, a net can still carry too much wire for its loads: a builder's net that fed ten leaf buffers 35 um
# from its driver saw 99 ps of slew at TT once routed, with 27 ps at the driver, and the nine chains that one net
# fed 70 um away saw 117 ps (R12). The wire's resistance, not the driver, sets it. Placement estimates with the
# clock wire's M5 RC tracked the extracted slew on R12's routed tree within a ratio of 0.76 to 1.39 at TT. This
# session has the slow and fast corners only, so the TT slew is taken from the slow one: the driver's own slew
# scaled by 1/1.4 (the ratio of TT to SS on R12's tree buffers), and the wire's part as it is, since wire RC is the
# same at every corner. Every tree pin over 42 ps on that figure caught all 41 pins that R12 had over 60 ps
# extracted. A net over the bar gets a tap: its loads beyond 10 um of the driver are gathered into clusters of at
# most 20 um, and each cluster of two or more gets a buffer at its centroid that drives it, so the long wire
# carries one load. A single far load gets a repeater halfway. Where no load lies beyond 10 um, a BUFx12f driver
# becomes a BUFx16f, of the same input capacitance.
set ::slew_bar 42.0
set ::slew_ratio 1.4
set ::tap_near 10000
set ::tap_span 20000
set ::tap_count 0
proc pin_slew {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return 0.0
  }
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc typical_slew {load_slew driver_slew} {
  return [expr {sqrt(pow($driver_slew / $::slew_ratio, 2) + max(0.0, $load_slew * $load_slew - $driver_slew * $driver_slew))}]
}
# Tree nets whose worst load is over the bar, as a list of {net worst_ps driver_ps}
proc slow_nets {} {
  sta::worst_slack_cmd max
  set found {}
  foreach clock {core_clk apb_pclk} {
    foreach net [tree_nets $clock] {
      set driver [driver_inst $net]
      if {$driver eq ""} continue
      set driver_slew [pin_slew [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}}] 0] getName]]
      set worst 0.0
      foreach load [loads $net] {
        set worst [expr {max($worst, [typical_slew [pin_slew [$load getName]] $driver_slew])}]
      }
      if {$worst > $::slew_bar} {
        lappend found [list $net $worst $driver_slew]
      }
    }
  }
  return $found
}
proc tap_net {net} {
  set source [driver_point $net]
  if {$source eq ""} {
    return 0
  }
  set far {}
  foreach load [loads $net] {
    set point [pin_point $load]
    set away [distance $point $source]
    if {$away > $::tap_near} {
      lappend far [list $away $load {*}$point]
    }
  }
  set far [lsort -integer -decreasing -index 0 $far]
  set taps 0
  while {[llength $far] > 0} {
    lassign [lindex $far 0] away seed seed_x seed_y
    set cluster {}
    set rest {}
    foreach entry $far {
      lassign $entry away load x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $::tap_span} {
        lappend cluster $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    lassign $source x0 y0
    if {[llength $cluster] >= 2} {
      set sum_x 0
      set sum_y 0
      foreach entry $cluster {
        incr sum_x [lindex $entry 2]
        incr sum_y [lindex $entry 3]
      }
      set x [expr {$sum_x / [llength $cluster]}]
      set y [expr {$sum_y / [llength $cluster]}]
    } else {
      set x [expr {($x0 + $seed_x) / 2}]
      set y [expr {($y0 + $seed_y) / 2}]
    }
    # A tap that a macro pushes back beside the driver, or onto its single load, shortens no wire: on R12's
    # placement such taps were added again in every pass on four nets whose wire crosses the middle macros
    set cell [[ord::get_db] findMaster $::reach_master]
    set point [free_point $x $y [$cell getWidth] [$cell getHeight] [list $source [list $seed_x $seed_y]]]
    if {[distance $point $source] < $::tap_near || ([llength $cluster] == 1 \
        && [distance $point [list $seed_x $seed_y]] < $::tap_near)} {
      continue
    }
    set name "clock_tap_$::tap_count"
    incr ::tap_count
    set buffer [new_buffer $name $::reach_master {*}$point]
    set output [new_clock_net "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach entry $cluster {
      set load [lindex $entry 1]
      $load disconnect
      $load connect $output
    }
    incr taps
  }
  return $taps
}
proc slew_pass {label} {
  set taps 0
  set swapped 0
  set lines {}
  for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    set slow [slow_nets]
    if {[llength $slow] == 0} break
    set changed 0
    foreach entry $slow {
      lassign $entry net worst driver_slew
      set added [tap_net $net]
      set driver [driver_inst $net]
      if {$added == 0 && [[$driver getMaster] getName] eq "BUFx12f_ASAP7_75t_L"} {
        $driver swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
        incr swapped
        incr changed
      }
      incr taps $added
      incr changed $added
      lappend lines [format "pass %d %s %.1f ps (driver %.1f ps at SS): %d taps" $pass [$net getName] $worst \
        $driver_slew $added]
    }
    if {$changed == 0} break
  }
  set ::last_taps [expr {$taps + $swapped}]
  estimate_parasitics -placement
  set left [slow_nets]
  utl::info FLW 956 "$label: $taps taps and $swapped stronger drivers on nets over [format %.0f $::slew_bar] ps\
    of estimated slew at TT; [llength $left] nets left over it:\n[join $lines \n]"
  return [llength $left]
}

# The root sits at the centroid of the group heads weighted by their sinks, in the spine between the columns
proc root_point {clock} {
  map_tree $clock
  set root_net [[[ord::get_db_block] findBTerm $clock] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set total 0
  dict for {group pins} $::group_pins {
    set weight [llength $pins]
    foreach head [group_heads $root_net $group] {
      set box [[$head getInst] getBBox]
      set sum_x [expr {$sum_x + $weight * [$box xMin]}]
      set sum_y [expr {$sum_y + $weight * [$box yMin]}]
      incr total $weight
    }
  }
  return [list [expr {int($sum_x / $total)}] [expr {int($sum_y / $total)}]]
}
set root_anchor [root_point core_clk]

# Root over the clock pin
# The weighted centroid can lie on the middle macro column, and the root buffer, moved off the column to its
# south end, made the trunk climb past the root and come back (R17: root at 157 ps at SS, the egress gate six
# repeaters and 150 ps further on). With CLOCK_ROOT_OVER_PIN set, the root keeps the centroid's height in the
# spine over the pin, and the trunk runs straight up.
if {[info exists ::env(CLOCK_ROOT_OVER_PIN)] && $::env(CLOCK_ROOT_OVER_PIN)} {
  set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  lset root_anchor 0 [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
}
rebuild_top core_clk $root_anchor
reach_pass "Reach pass after the trunk"
slew_pass "Slew pass after the trunk"
reach_pass "Reach pass after the taps"
# The tree's new cells are legalized before the groups are balanced, and a net that legalizing pushed over the bar
# gets its taps then, so that the balance and the port register search read the tree as it will stand
for {set round 0} {$round < 3} {incr round} {
  detailed_placement
  if {[slew_pass "Slew pass $round after legalizing the tree"] == 0 && $::last_taps == 0} break
}
detailed_placement

estimate_parasitics -placement
proc balance {clock target_seconds} {
  set root [map_tree $clock]
  set means {}
  dict for {group pins} $::group_pins {
    dict set means $group [group_mean $pins]
  }
  if {$target_seconds eq ""} {
    set target_seconds [tcl::mathfunc::max {*}[dict values $means]]
  }
  set lines {}
  dict for {group mean} $means {
    set pins [dict get $::group_pins $group]
    set heads [group_heads $root $group]
    if {[llength $heads] > 24} {
      utl::warn FLW 967 "$group has [llength $heads] heads on the tree; left unbalanced."
      set heads {}
    }
    set added 0
    set step 0
    set start $mean
    # One buffer ahead of each head measures the step; three quarters of the steps that fit below the target are
    # then added at once, the step taken again as the mean over all added, until the group is within half a step
    # of the target. The first buffer's step alone, rounded, left the ungated registers 30 ps past the target,
    # since the first buffer adds less than the later ones (R12's placement).
    while {$target_seconds - $mean > max(10e-12, $step / 2) && $added < 24 && [llength $heads] > 0} {
      set count [expr {$step == 0 ? 1 : max(1, int(floor(0.75 * ($target_seconds - $mean) / $step)))}]
      for {set i 0} {$i < $count} {incr i} {
        foreach head $heads {
          delay_ahead $head $::delay_master
        }
      }
      incr added $count
      estimate_parasitics -placement
      set mean [group_mean $pins]
      set step [expr {max(5e-12, ($mean - $start) / $added)}]
    }
    lappend lines [format "%-32s %5d sinks %2d heads %2d delays  mean %6.1f ps" $group [llength $pins] \
      [llength $heads] $added [expr {$mean * 1e12}]]
  }
  utl::info FLW 965 "Clock $clock balanced to [format %.1f [expr {$target_seconds * 1e12}]] ps at SS:\n[join $lines \n]"
  return $target_seconds
}
set core_target [balance core_clk ""]

# Branch balance
# Inside a group the builder's branches can land apart: on the egress tree the branch to its east leaves came
# 72 ps after the group's mean at SS (port registers among them), and its registers missed hold from the
# datapath's by 61 ps at FF. A branch buffer whose registers land more than 25 ps after its group's mean is fed
# from its driver's input instead, one level up, and the groups are measured again.
proc sinks_below {net} {
  set found {}
  foreach load [loads $net] {
    set inst [$load getInst]
    if {[is_tree_cell $inst]} {
      set output [output_net $inst]
      if {$output ne "NULL"} {
        lappend found {*}[sinks_below $output]
      }
    } elseif {![is_gate $inst]} {
      lappend found [$load getName]
    }
  }
  return $found
}
# Latest arrivals of the given sink pins in seconds, read once, so that a pass doesn't update the timing after
# every move
proc sink_arrivals {pins} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      dict set arrivals $name [expr {$arrival * 1e-12}]
    }
  }
  return $arrivals
}
proc mean_of {arrivals pins} {
  set sum 0.0
  set count 0
  foreach name $pins {
    if {[dict exists $arrivals $name]} {
      set sum [expr {$sum + [dict get $arrivals $name]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}
proc raise_late_branches {clock threshold} {
  set root [map_tree $clock]
  set raised 0
  set arrivals [sink_arrivals [concat {*}[dict values $::group_pins]]]
  dict for {group pins} $::group_pins {
    set mean [mean_of $arrivals $pins]
    set nets {}
    foreach head [group_heads $root $group] {
      set inst [$head getInst]
      if {[is_tree_cell $inst] || [is_gate $inst]} {
        lappend nets [expr {[is_gate $inst] ? [[$inst findITerm GCLK] getNet] : [output_net $inst]}]
      }
    }
    # Top down: a branch that moves takes its whole subtree along
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} continue
      set driver [driver_inst $net]
      foreach load [loads $net] {
        set inst [$load getInst]
        if {[is_gate $inst]} {
          lappend nets [[$inst findITerm GCLK] getNet]
          continue
        }
        if {![is_tree_cell $inst] || [string match clock_delay_* [$inst getName]]} continue
        if {[output_net $inst] eq "NULL"} continue
        set below [sinks_below [output_net $inst]]
        if {[llength $below] == 0} continue
        # The branch moves only where its buffer lies within reach of the net one level up: fed over a long wire
        # from there, the egress east branch's buffer saw 74 ps of slew at TT and its leaves 197 ps (R11)
        if {[mean_of $arrivals $below] - $mean > $threshold && $driver ne "" && [is_tree_cell $driver]
            && [distance [driver_point [[$driver findITerm A] getNet]] [pin_point $load]] <= $::reach} {
          $load disconnect
          $load connect [[$driver findITerm A] getNet]
          incr raised
        } else {
          lappend nets [output_net $inst]
        }
      }
    }
  }
  estimate_parasitics -placement
  return $raised
}
set moved 0
for {set pass 0} {$pass < 3} {incr pass} {
  set raised [raise_late_branches core_clk 25e-12]
  utl::info FLW 959 "Branch balance, pass $pass: $raised branches moved up one level."
  incr moved $raised
  if {$raised == 0} break
}
if {$moved > 0} {
  reach_pass "Reach pass after the branch balance"
  slew_pass "Slew pass after the branch balance"
  reach_pass "Reach pass after the taps"
  set core_target [balance core_clk ""]
}
balance apb_pclk $core_target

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

# Late port register leaves
# The reach chains leave the leaves at the far end of a gated tree late: the egress east leaves, whose registers
# drive m_axis, came 54 to 105 ps after the mean at SS (estimated after the tree, reach of 60 um). A leaf buffer
# whose port registers land more than 25 ps after the mean is fed instead by a chain of its own from a net higher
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
set late_leaves {}
dict for {key group} $groups {
  set offset [expr {[group_mean [dict get $group pins]] - $mean}]
  if {$offset > 25e-12} {
    set leaf [driver_inst [[lindex [dict get $group iterms] 0] getNet]]
    if {$leaf ne "" && [is_tree_cell $leaf]} {
      dict lappend late_leaves [$leaf getName] $key
    }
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
set ::port_mean $mean
set shortcuts {}
set fed {}
dict for {name keys} $late_leaves {
  set leaf [$block findInst $name]
  set pins [concat {*}[lmap key $keys {dict get $groups $key pins}]]
  set old_net [[$leaf findITerm A] getNet]
  set nets [ancestor_nets $leaf]
  set before [expr {[group_mean $pins] - $mean}]
  lassign [feed_best $leaf $pins $old_net $nets 0 $before] best index added
  if {$index < 0} {
    lappend shortcuts [format "%s %+.1f ps: kept as it was" $name [expr {$before * 1e12}]]
    continue
  }
  dict set fed $name [list $pins $old_net $nets $index $added]
  lappend shortcuts [format "%s %+.1f ps to %+.1f ps, fed from %s with %d buffers" $name \
    [expr {$before * 1e12}] [expr {$best * 1e12}] [[lindex $nets $index] getName] [llength $added]]
}
utl::info FLW 957 "Late port register leaves fed from higher up:\n[join $shortcuts \n]"

# Each leaf's feed adds a pin to its source net, so the leaves fed first from one net come later as the others
# join it: on R12's placement the egress east leaves were estimated at +17 to +23 ps each alone, and at +24 to
# +30 ps once all nine hung on one net. A leaf still over 15 ps late is fed again from a net higher up.
set refined {}
dict for {name entry} $fed {
  lassign $entry pins old_net nets index added
  set leaf [$block findInst $name]
  set now [expr {[group_mean $pins] - $mean}]
  if {$now <= 15e-12 || $index + 1 >= [llength $nets]} continue
  unfeed_leaf $leaf $old_net $added
  lassign [feed_best $leaf $pins $old_net $nets [expr {$index + 1}] $now] best new_index new_added
  if {$new_index < 0} {
    # Nothing higher up is nearer the mean: the leaf goes back on its first source
    set new_index $index
    set new_added [feed_leaf $leaf [lindex $nets $index]]
    estimate_parasitics -placement
    set best [expr {[group_mean $pins] - $mean}]
  }
  dict set fed $name [list $pins $old_net $nets $new_index $new_added]
  lappend refined [format "%s %+.1f ps to %+.1f ps, fed from %s with %d buffers" $name [expr {$now * 1e12}] \
    [expr {$best * 1e12}] [[lindex $nets $new_index] getName] [llength $new_added]]
}
utl::info FLW 954 "Late port register leaves fed again:\n[join $refined \n]"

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

# The balance's and the port register search's new cells are legalized before the tree's slew is read for the
# last time
detailed_placement
estimate_parasitics -placement
set left [slow_nets]
utl::info FLW 955 "After the port register leaves: [llength $left] tree nets over [format %.0f $::slew_bar] ps of\
  estimated slew at TT[expr {[llength $left] ? ":\n" : "."}][join [lmap entry $left {format "%s %.1f ps" [[lindex $entry 0] getName] [lindex $entry 1]}] \n]"

# Port budgets from the balanced tree
# The SDC is read once only after the tree, since OpenSTA can't replace an input delay with a reference pin.
source $::env(MODE_SDC_FILE)
estimate_parasitics -placement

# Slew and capacitance first, then setup at SS and hold at FF
source [file join [file dirname [info script]] ../lib/fanout_bar.tcl]
repair_design_helper
repair_timing_helper
source [file join [file dirname [info script]] ../lib/mend_hold.tcl]
mend_hold $::env(HOLD_SLACK_MARGIN) "After the tree"
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
