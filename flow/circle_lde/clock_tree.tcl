# Before the clock tree

# Clock wires on M5
# The platform's estimate for clock nets uses the lower layers' resistance, about three times M5's, and the
# tree is routed on M4 to M7.
set_wire_rc -clock -layer M5

# Clock gates at their loads
# The placer leaves a gate wherever its enable logic pulls it, up to 100 um from the bank that it clocks, and
# the tree builder then drives the whole distance from the gate. Each gate is moved to the middle of its clock
# pins, with the cell that merges the reset into its enable, so that its own tree is short and balanced. Every
# gate stays a sink of the root tree, so all of them are at one depth.
set block [ord::get_db_block]

# Port registers in their channels
# The stream ports' registers must sit on the balanced tree close to their pins. The placer pulled some of them
# into the spine, so each register that a stream port reaches through buffers and inverters alone (every scan
# flop has only an inverted output) goes back to the middle of its channel, at the height where it was placed.
proc port_registers {port} {
  set found {}
  set nets [list [$port getNet]]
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
          if {$other_net ne "NULL" && $other_net ne $net && [$other_net getName] ni $::seen_nets} {
            lappend ::seen_nets [$other_net getName]
            lappend nets $other_net
          }
        }
      }
    }
  }
  return $found
}
set west_edge 1e12
set east_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set west_edge [expr {min($west_edge, [$box xMin])}]
    set east_edge [expr {max($east_edge, [$box xMax])}]
  }
}
set core [$block getCoreArea]
set west_x [expr {([$core xMin] + $west_edge) / 2}]
set east_x [expr {([$core xMax] + $east_edge) / 2}]
set ::port_register_insts {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match s_axis_* $name]} {
    set x $west_x
  } elseif {[string match m_axis_* $name]} {
    set x $east_x
  } else {
    continue
  }
  set ::seen_nets [list [[$bterm getNet] getName]]
  foreach inst [port_registers $bterm] {
    set box [$inst getBBox]
    $inst setLocation [expr {$x - [$box getDX] / 2}] [$box yMin]
    lappend ::port_register_insts $inst
  }
}
utl::info FLW 961 "[llength $::port_register_insts] stream port registers moved into their channels."
set moved {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} continue
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  $inst setLocation $x $y
  lappend moved "[$inst getName] [format {%.1f %.1f} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] ($count loads)"

  # Enable merge cell beside its gate, when the gate is its only load
  set enable [[$inst findITerm ENA] getNet]
  set driver ""
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [llength [$enable getITerms]] == 2 && ![[$driver getMaster] isBlock]} {
    $driver setLocation $x [expr {$y + [[$inst getMaster] getHeight]}]
  }
}
utl::info FLW 960 "Clock gates moved to their loads:\n[join $moved \n]"
detailed_placement
check_placement -verbose
