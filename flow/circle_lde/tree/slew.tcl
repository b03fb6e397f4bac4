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
# becomes a BUFx16f, of the same input capacitance. A crossing net gets no tap, since its one wire is the crossing.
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
