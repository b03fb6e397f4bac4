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

# Crossings of the macro columns
# A chain planned across a macro column put its repeaters on the column, and each was moved to the far side
# beside its load, so the wire from the spine stayed 80 um long and the next pass added another repeater there:
# six of them stood within 8 um of each other at the east channel's twiddle write leaf (R20). A cluster that a
# macro block separates from its driver, with both at heights that the block spans, gets one BUFx16f on the near
# side, level with the cluster, and one straight wire across to one buffer at the cluster's centroid, which drives
# the cluster (a single tree buffer is driven by the crossing itself). Two crossings that drove their clusters
# straight read 79 and 82 ps of estimated slew at TT on the variant's first tree. A net whose loads are all
# buffers is routed as a clock net on M6 and M7, above the leaves, while a leaf net is routed as a signal net and
# took M2 and M3 across the gap between the macro rows (R21). Later reach and slew passes leave these nets alone.
set ::cross_master BUFx16f_ASAP7_75t_L
set ::cross_count 0
set ::crossing_nets {}

# The obstacle that the straight run between two points at heights that it spans would cross for more than the
# reach of a tap, nearest the second point. The builder leaves buffers inside a macro's halo: the datapath branch
# buffer that fed the forward twiddle registers stood at x = 99.7 um, 2 um inside the middle column's halo box, and
# its chain across was missed (try tg1).
proc crossed_obstacle {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set found ""
  set best 0
  foreach obstacle $::obstacles {
    lassign $obstacle left bottom right top
    if {$y0 < $bottom || $y0 > $top || $y1 < $bottom || $y1 > $top} continue
    set overlap [expr {min(max($x0, $x1), $right) - max(min($x0, $x1), $left)}]
    if {$overlap < $::tap_span} continue
    set gap [expr {min(abs($x1 - $left), abs($x1 - $right))}]
    if {$found eq "" || $gap < $best} {
      set found $obstacle
      set best $gap
    }
  }
  return $found
}

# A load counts as beyond the obstacle past its middle: the forward twiddle table's gate stood in the row gap
# between the east column's macros, inside the merged box, and was fed over 82 um along the gap instead (review
# T3). Returns 0, and changes nothing, where no load of the cluster lies beyond the middle. Loads on the near side
# stay on the net for the next pass: with them in, a far buffer at the whole cluster's centroid could land back on
# the near side, and every reach pass then crossed the same clusters again (nine more crossings a pass on the
# variant's second tree).
proc cross_to {net cluster obstacle} {
  set block [ord::get_db_block]
  set source [driver_point $net]
  lassign $obstacle left bottom right top
  set west [expr {[lindex $source 0] < ($left + $right) / 2}]
  set far {}
  set sum_x 0
  set sum_y 0
  foreach entry $cluster {
    lassign $entry away load x y
    if {($west && $x > ($left + $right) / 2) || (!$west && $x < ($left + $right) / 2)} {
      lappend far $entry
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $far] == 0} {
    return 0
  }
  set x1 [expr {$sum_x / [llength $far]}]
  set y1 [expr {$sum_y / [llength $far]}]
  set cell [[ord::get_db] findMaster $::cross_master]
  set x [expr {$west ? $left - [$cell getWidth] - 500 : $right + 500}]
  set name "clock_cross_$::cross_count"
  incr ::cross_count
  set buffer [odb::dbInst_create $block $cell $name]
  $buffer setLocation $x $y1
  $buffer setPlacementStatus PLACED
  set crossing [new_clock_net "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $crossing
  dict set ::crossing_nets [$crossing getName] 1

  set driver_net $crossing
  if {[llength $far] > 1 || ![is_tree_cell [[lindex $far 0 1] getInst]]} {
    set far_buffer [new_buffer "${name}_far" $::reach_master $x1 $y1]
    set driver_net [new_clock_net "${name}_far_net"]
    [$far_buffer findITerm A] connect $crossing
    [$far_buffer findITerm Y] connect $driver_net
  }
  foreach entry $far {
    set load [lindex $entry 1]
    $load disconnect
    $load connect $driver_net
  }
  return 1
}

proc reach_net {net} {
  if {[dict exists $::crossing_nets [$net getName]]} {
    return 0
  }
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
    incr chains

    set obstacle [crossed_obstacle $source [list $x1 $y1]]
    if {$obstacle ne "" && [cross_to $net $cluster $obstacle]} {
      continue
    }

    lassign $source x0 y0
    set steps [expr {max(1, int(ceil(double([distance $source [list $x1 $y1]]) / $::reach)))}]
    set driver_net $net
    # Each buffer is planned from where the one before it landed. The last stands at the cluster's centroid and
    # drives it; a single load is driven by the repeater before it instead, since a buffer beside it would add
    # its delay and no reach. A repeater that the obstacles push back beside its own driver, or on to the cluster,
    # adds no reach either: it is taken out and the chain ends there. Pushed on to the cluster in every pass, such
    # repeaters stacked twelve deep at the east channel's twiddle registers (try tg1, 240 ps).
    set single [expr {[llength $cluster] == 1}]
    for {set k 1} {$k <= $steps - $single} {incr k} {
      set name "clock_reach_$::reach_count"
      incr ::reach_count
      set left [expr {$steps - $k + 1}]
      set buffer [new_buffer $name $::reach_master [expr {$x0 + ($x1 - $x0) / $left}] \
        [expr {$y0 + ($y1 - $y0) / $left}] [list [list $x0 $y0] [list $x1 $y1]]]
      if {[distance [$buffer getLocation] [list $x0 $y0]] < $::tap_near
          || ($k < $steps && [distance [$buffer getLocation] [list $x1 $y1]] < $::tap_near)} {
        odb::dbInst_destroy $buffer
        break
      }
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
  }
  return $chains
}

proc reach_pass {label} {
  set before $::reach_count
  set crossed $::cross_count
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
  utl::info FLW 939 "$label: [expr {$::cross_count - $crossed}] crossing buffers, [dict size $::crossing_nets]\
    crossing nets in all."
}
