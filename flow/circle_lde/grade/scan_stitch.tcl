# Scan chains of the 1.2 GHz grade, stitched between scan ports that are already placed

set input_db [expr {[info exists ::env(SCAN_INPUT_DB)] ? $::env(SCAN_INPUT_DB) : "3_place.odb"}]
set output_db [expr {[info exists ::env(SCAN_OUTPUT_DB)] ? $::env(SCAN_OUTPUT_DB) : "3_scan.odb"}]
set chain_file [expr {[info exists ::env(SCAN_CHAIN_FILE)] ? $::env(SCAN_CHAIN_FILE) : "$::env(RESULTS_DIR)/scan_chains.txt"}]
read_db $::env(RESULTS_DIR)/$input_db

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16

# Scan ports
# The grade keeps release 1.2's scan ports, so each must come in placed on M5 at the south edge. Their boxes are
# read here and compared again before the database is written.
proc scan_pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 947 "No port $name."
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [lsearch {PLACED FIRM LOCKED COVER} [[lindex $bpins 0] getPlacementStatus]] < 0} {
    utl::error FLW 948 "$name is not placed: the grade's scan ports must be placed before the stitch."
  }
  set boxes [[lindex $bpins 0] getBoxes]
  set box [lindex $boxes 0]
  if {[llength $boxes] != 1 || [[$box getTechLayer] getName] ne "M5" ||
      [$box yMin] != [[[ord::get_db_block] getDieArea] yMin]} {
    utl::error FLW 949 "$name is not on M5 at the south edge."
  }
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set pin_boxes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach port {scan_in scan_out} {
    dict set pin_boxes "$port\[$chain\]" [scan_pin_box "$port\[$chain\]"]
  }
}

set pin_file [file join [file dirname $chain_file] scan_pins.txt]
set pin_table [open $pin_file w]
dict for {name box} $pin_boxes {
  lassign $box x1 y1 x2 y2
  set x [ord::dbu_to_microns [expr {($x1 + $x2) / 2}]]
  set y [ord::dbu_to_microns [expr {($y1 + $y2) / 2}]]
  puts $pin_table "$name $x $y"
}
close $pin_table

# Clock roots
# Follows a clock net back through buffers, inverters and clock gates to its port, so that a gated clock
# counts as its root clock.
proc clock_root {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 941 "Clock net [$net getName] has no driver."
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 942 "Clock net [$net getName] is driven by $master [$inst getName]."
    }
  }
}

# Net ahead of any buffers that timing repair put on it
proc unbuffered {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Scan flops
# Every SDFH must still have SI on its own QN, as the scan swap left it (perhaps behind repair buffers), so the
# database is stitched only once.
set flop_file [file join [file dirname $chain_file] scan_flops.txt]
set flop_table [open $flop_file w]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm QN] getNet]
  if {[unbuffered [[$inst findITerm SI] getNet]] ne $output} {
    utl::error FLW 943 "[$inst getName] has SI off its own QN: the chains are stitched already."
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts $flop_table "[$inst getName] [clock_root [[$inst findITerm CLK] getNet]] $x $y"
  incr flop_count
}
close $flop_table
utl::info FLW 944 "$flop_count scan flops."

# Chain order
# The released plan, with each chain given to a pair of ports and reopened to start and end at the flops nearest
# to them.
set order_script [file join [file dirname [info script]] scan_ends.py]
set reference [expr {[info exists ::env(GRADE_REFERENCE_CHAINS)] ? [list --reference $::env(GRADE_REFERENCE_CHAINS)] : {}}]
puts [exec python3 $order_script $flop_file $pin_file $chain_file --chains $chain_count {*}$reference]

set chains {}
set stream [open $chain_file]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign [split $line "\t"] chain position kind name clock
  dict lappend chains $chain [list $kind $name]
}
close $stream

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center_x {name} {
  global pin_boxes
  lassign [dict get $pin_boxes $name] x1 y1 x2 y2
  return [expr {($x1 + $x2) / 2}]
}

# A repair buffer that served only the old SI load goes with it
proc remove_unloaded_buffers {net} {
  global removed_buffers
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed_buffers
    set net $input
  }
}
set removed_buffers 0

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Stitching
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set added {}
set lockup_count 0

dict for {chain elements} $chains {
  # Input buffer
  set scan_in [$block findNet "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  lappend added $buffer
  [$buffer findITerm A] connect $scan_in
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous
  place_near $buffer [pin_center_x "scan_in\[$chain\]"] [$core yMin]

  # Flops and lockup latches
  set previous_flop ""
  set latch ""
  foreach element $elements {
    lassign $element kind name
    if {$kind eq "flop"} {
      set flop [$block findInst $name]
      set scan_input [$flop findITerm SI]
      set old_net [$scan_input getNet]
      $scan_input disconnect
      $scan_input connect $previous
      remove_unloaded_buffers $old_net
      set previous [[$flop findITerm QN] getNet]
      if {$latch ne ""} {
        lassign [flop_center $previous_flop] x1 y1
        lassign [flop_center $flop] x2 y2
        place_near $latch [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
        set latch ""
      }
      set previous_flop $flop
    } else {
      # The latch is open while the launching clock is low, so it holds the launched bit for the first half
      # of the cycle and the other clock's flop still takes the old bit at the same edge.
      set latch [odb::dbInst_create $block $latch_master $name]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous
      lappend added $latch
      incr lockup_count
    }
  }

  # Output buffer in place of the tie cell
  set scan_out [$block findNet "scan_out\[$chain\]"]
  set ties [$scan_out getITerms]
  set tie [expr {[llength $ties] == 1 ? [[lindex $ties 0] getInst] : "NULL"}]
  if {$tie eq "NULL" || ![string match TIE* [[$tie getMaster] getName]]} {
    utl::error FLW 945 "scan_out\[$chain\] is not driven by a tie cell alone."
  }
  odb::dbInst_destroy $tie
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  lappend added $buffer
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $scan_out
  place_near $buffer [pin_center_x "scan_out\[$chain\]"] [$core yMin]
}
utl::info FLW 946 "Stitched [dict size $chains] chains with $lockup_count lockup latches, removed $removed_buffers buffers."

# Legalization of the new cells alone
source [file join [file dirname [info script]] .. .. lib connect_supplies.tcl]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Scan ports unmoved
dict for {name box} $pin_boxes {
  if {[scan_pin_box $name] ne $box} {
    utl::error FLW 971 "$name moved during the stitch."
  }
}

write_db $::env(RESULTS_DIR)/$output_db
