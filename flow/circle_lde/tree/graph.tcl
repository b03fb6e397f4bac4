# Clock tree structure
# A sink is a register's or a macro's clock pin, or a gate's clock input. Each sink belongs to a group: the gate's
# name for the gate and everything below it, or the clock's name for a register on no gate.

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

# Where a pin lies: its access point, or its cell's middle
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

# Every net of a clock's trees, from the port down through buffers and gates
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
# Register and macro clock pins below a net, through buffers but not through gates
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
