# Gates at their trees' roots
# An ICGx2 placed at the centroid of its registers drove a wire of up to 60 um to its tree's first buffer, which
# the builder puts elsewhere (the egress gate: 55 ps). Each gate with a tree of its own moves beside that buffer,
# so the root net's strong buffers carry the distance, and gates of large trees become ICGx4.
proc gates_to_tree_roots {} {
  foreach inst [[ord::get_db_block] getInsts] {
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
