# Clock top by plan
# The builder puts its root buffer at the centroid of the group heads, 164 um north of the clock port on the south
# edge, and the datapath gate's tree, the largest group, then hangs 60 um back south (R08: 123 ps from the port to
# the root buffer, 255 ps to the datapath gate). The levels above the group heads are replaced by a trunk of
# BUFx16f from the port north to a root buffer, whose net feeds every head, one buffer every 54 um, within the
# reach below: with one every 90 um the trunk's inputs saw up to 122 ps of slew at TT once routed (R11).
set ::trunk_master BUFx16f_ASAP7_75t_L
set ::trunk_step 54000
set ::head_near 20000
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

# The root point: the centroid of the group heads weighted by their sinks, moved across to the spine over the
# clock pin. The weighted centroid can lie on the middle macro column, and a root buffer moved off the column to its
# south end made the trunk climb past the root and come back (R17: root at 157 ps at SS, the egress gate six
# repeaters and 150 ps further on). Over the pin the trunk runs straight up.
proc root_point {clock} {
  map_tree $clock
  set block [ord::get_db_block]
  set root_net [[$block findBTerm $clock] getNet]
  set sum_y 0.0
  set total 0
  dict for {group pins} $::group_pins {
    set weight [llength $pins]
    foreach head [group_heads $root_net $group] {
      set sum_y [expr {$sum_y + $weight * [[[$head getInst] getBBox] yMin]}]
      incr total $weight
    }
  }
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  return [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {int($sum_y / $total)}]]
}
