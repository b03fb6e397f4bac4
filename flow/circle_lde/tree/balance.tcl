# Group balance
# Each group whose mean arrival at SS is early gets delay buffers beside its head, until it is within 10 ps of the
# latest group of its clock. The APB clock is brought to the core clock's latest group too, since shift mode times
# the paths between the two clocks as synchronous.
set ::delay_master BUFx2_ASAP7_75t_L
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
