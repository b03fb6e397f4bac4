# Branches nearer their buffer's driver
# The builder's east branch buffer of the table write tree was legalized to the north edge, 67 um above its gate,
# while four of its leaves sat in the spine beside the gate, so their clock climbed to it and came back down through
# five repeaters (R20: 567 to 573 ps at SS). A branch of a tree buffer (a tree buffer or a gate that it drives)
# that lies more than 30 um nearer the buffer's driver than the buffer itself moves to a sibling of the buffer at
# those branches' centroid, fed from the buffer's input.
set ::near_margin 30000
proc near_branch_siblings {} {
  set block [ord::get_db_block]
  set lines {}
  foreach inst [$block getInsts] {
    if {![is_tree_cell $inst]} continue
    set input [[$inst findITerm A] getNet]
    set output [output_net $inst]
    if {$input eq "NULL" || $output eq "NULL" || [$input getSigType] ne "CLOCK"} continue
    set source [driver_point $input]
    if {$source eq ""} continue
    set own [distance $source [pin_point [$inst findITerm A]]]
    set near {}
    foreach load [loads $output] {
      set branch [$load getInst]
      if {![is_tree_cell $branch] && ![is_gate $branch]} continue
      if {[distance $source [pin_point $load]] < $own - $::near_margin} {
        lappend near $load
      }
    }
    if {[llength $near] == 0} continue
    set sum_x 0
    set sum_y 0
    foreach load $near {
      lassign [pin_point $load] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $near]}]
    set y [expr {$sum_y / [llength $near]}]
    set name "[$inst getName]_near"
    set sibling [new_buffer $name [[$inst getMaster] getName] $x $y [list $source [list $x $y]]]
    set net [new_clock_net "${name}_net"]
    [$sibling findITerm A] connect $input
    [$sibling findITerm Y] connect $net
    foreach load $near {
      $load disconnect
      $load connect $net
    }
    lappend lines [format "%s: %d branches to %s at %.1f %.1f" [$inst getName] [llength $near] $name \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  utl::info FLW 940 "Branches nearer their buffer's driver: [llength $lines] siblings.\n[join $lines \n]"
}

# Branch balance
# Inside a group the builder's branches can land apart: on the egress tree the branch to its east leaves came
# 72 ps after the group's mean at SS (port registers among them), and its registers missed hold from the
# datapath's by 61 ps at FF. A branch buffer whose registers land more than 25 ps after its group's mean is fed
# from its driver's input instead, one level up, and the groups are measured again. The walk goes on below the
# balance's delay buffers: stopped at the first of them, it looked at no branch of a delayed group.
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
        if {![is_tree_cell $inst]} continue
        if {[string match clock_delay_* [$inst getName]]} {
          lappend nets [output_net $inst]
          continue
        }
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
