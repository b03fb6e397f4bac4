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
# The stream port registers stay where the placer put them, beside the logic that loads them: moved into the
# channels after placement (R05), they left long unrepaired nets behind and missed setup from m_axis_tready.
set block [ord::get_db_block]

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
