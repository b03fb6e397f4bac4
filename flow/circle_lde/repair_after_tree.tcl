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
# 60 ps: each macro clock pin gets a clock buffer beside its gate. The tree builder drives a whole sub-region
# from one buffer; the longest of those nets, across the macro columns, left 187 ps at the leaf buffers. Buffers
# go into every clock wire longer than 40 um. Both come before the groups are balanced.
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
estimate_parasitics -placement
repair_clock_nets -max_wire_length 40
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
    while {$target_seconds - $mean > 10e-12 && $added < 24 && [llength $heads] > 0} {
      # One buffer ahead of each head measures the step; the remaining steps are then added at once
      set count [expr {$step == 0 ? 1 : max(1, int(round(($target_seconds - $mean) / $step)))}]
      for {set i 0} {$i < $count} {incr i} {
        foreach head $heads {
          delay_ahead $head $::delay_master
        }
      }
      incr added $count
      estimate_parasitics -placement
      set before $mean
      set mean [group_mean $pins]
      if {$step == 0} {
        set step [expr {max(5e-12, $mean - $before)}]
      }
    }
    lappend lines [format "%-32s %5d sinks %2d heads %2d delays  mean %6.1f ps" $group [llength $pins] \
      [llength $heads] $added [expr {$mean * 1e12}]]
  }
  utl::info FLW 965 "Clock $clock balanced to [format %.1f [expr {$target_seconds * 1e12}]] ps at SS:\n[join $lines \n]"
  return $target_seconds
}
set core_target [balance core_clk ""]
balance apb_pclk $core_target

# Port registers on the mean
# Each stream port register is found by structure: a port reaches it through buffers and inverters alone (every
# scan flop has only an inverted output). The port registers of a leaf that lands more than 15 ps after the mean
# arrival, which the port budgets count from, move up the tree one buffer at a time; those that land more than
# 15 ps before it get buffers of their own ahead of them, one at a time.
proc port_registers {port} {
  set found {}
  set nets [list [$port getNet]]
  set seen [list [[$port getNet] getName]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] in {D QN}} {
          lappend found $inst
        }
      } elseif {[regexp {^(BUF|INV)} $master]} {
        foreach other [list [$inst findITerm A] [$inst findITerm Y]] {
          set other_net [$other getNet]
          if {$other_net ne "NULL" && $other_net ne $net && [$other_net getName] ni $seen} {
            lappend seen [$other_net getName]
            lappend nets $other_net
          }
        }
      }
    }
  }
  return $found
}
set port_register_insts {}
foreach bterm [$block getBTerms] {
  if {[string match s_axis_* [$bterm getName]] || [string match m_axis_* [$bterm getName]]} {
    lappend port_register_insts {*}[port_registers $bterm]
  }
}
set port_register_insts [lsort -unique $port_register_insts]

set mean [expr {[mean_clock_arrival core_clk slow] * 1e-12}]
set leaves {}
foreach inst $port_register_insts {
  dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
}
# Each round measures every leaf once and moves each one step
set groups {}
dict for {net_name insts} $leaves {
  dict set groups $net_name [dict create net [$block findNet $net_name] insts $insts \
    pins [lmap inst $insts {string cat [$inst getName] /CLK}] iterms [lmap inst $insts {$inst findITerm CLK}] \
    levels 0 added 0 first {} last {}]
}
set ::raised 0
set ::inserted 0
proc tune_leaves {may_raise} {
  upvar #0 leaf_groups groups leaf_mean mean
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
        if {$may_raise && $offset > 15e-12 && $levels < 8 && $added == 0} {
          # Late: one buffer up the tree
          set driver [driver_inst $net]
          if {$driver ne "" && [is_tree_cell $driver]} {
            set leaf $net
            set net [[$driver findITerm A] getNet]
            foreach iterm $iterms {
              $iterm disconnect
              $iterm connect $net
            }
            # A leaf buffer left without loads goes
            if {[llength [loads $leaf]] == 0} {
              odb::dbInst_destroy $driver
              odb::dbNet_destroy $leaf
            }
            incr levels
            incr ::raised
            set changed 1
          }
        } elseif {$offset < -15e-12 && $added < 8} {
          # Early: a buffer of their own ahead of them
          set buffer [delay_ahead [lindex $iterms 0] $::delay_master]
          set net [[$buffer findITerm Y] getNet]
          foreach iterm [lrange $iterms 1 end] {
            $iterm disconnect
            $iterm connect $net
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
}
set ::leaf_groups $groups
set ::leaf_mean $mean
tune_leaves 1
# The moves up the tree can leave long clock wires behind: those get buffers, and the leaves are tuned again
repair_clock_nets -max_wire_length 40
estimate_parasitics -placement
tune_leaves 1
set groups $::leaf_groups

set offsets {}
dict for {key group} $groups {
  dict with group {
    lappend offsets [format "%s %d registers %+.1f ps, up %d, %d buffers: %+.1f ps" $key [llength $pins] \
      [expr {$first * 1e12}] $levels $added [expr {$last * 1e12}]]
  }
}
utl::info FLW 964 "Stream port register leaves against the mean of [format %.1f [expr {$mean * 1e12}]] ps:\n[join $offsets \n]"
utl::info FLW 962 "Port registers moved up the tree $::raised times; $::inserted buffers inserted ahead of them."

# Port budgets from the balanced tree
# The SDC is read once only after the tree, since OpenSTA can't replace an input delay with a reference pin.
source $::env(MODE_SDC_FILE)
estimate_parasitics -placement

# Slew and capacitance first, then setup at SS and hold at FF
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
