# Scan chains stitched by location on the placed database

set input_db [expr {[info exists ::env(SCAN_INPUT_DB)] ? $::env(SCAN_INPUT_DB) : "3_place.odb"}]
set output_db [expr {[info exists ::env(SCAN_OUTPUT_DB)] ? $::env(SCAN_OUTPUT_DB) : "3_scan.odb"}]
set chain_file [expr {[info exists ::env(SCAN_CHAIN_FILE)] ? $::env(SCAN_CHAIN_FILE) : "$::env(RESULTS_DIR)/scan_chains.txt"}]
read_db $::env(RESULTS_DIR)/$input_db

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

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
set order_script [file join [file dirname [info script]] scan_order.py]
puts [exec python3 $order_script $flop_file $chain_file --chains 16]

set chains {}
set stream [open $chain_file]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign [split $line "\t"] chain position kind name clock
  dict lappend chains $chain [list $kind $name]
}
close $stream

# Scan ports on the south edge
# The pin placer put the unconnected scan ports in a corner. Each is moved onto the free M5 track nearest its
# chain end, two tracks clear of every other pin.
set die [$block getDieArea]
set pin_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set taken {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] == [$die yMin]} {
      lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set track_pitch [expr {[lindex $pin_tracks 1] - [lindex $pin_tracks 0]}]
set pin_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set pin_size [list [ord::dbu_to_microns [$pin_box dx]] [ord::dbu_to_microns [$pin_box dy]]]

proc place_scan_pin {name x} {
  global pin_tracks taken track_pitch pin_size
  set best ""
  foreach track $pin_tracks {
    set clear 1
    foreach other $taken {
      if {abs($other - $track) < 2 * $track_pitch} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($track - $x) < abs($best - $x))} {
      set best $track
    }
  }
  lappend taken $best
  place_pin -pin_name $name -layer M5 -location [list [ord::dbu_to_microns $best] 0] -pin_size $pin_size \
    -force_to_die_boundary
  return $best
}

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
  set first [$block findInst [lindex $elements 0 1]]
  set last [$block findInst [lindex $elements end 1]]

  # Input buffer
  set scan_in [$block findNet "scan_in\[$chain\]"]
  set pin_x [place_scan_pin "scan_in\[$chain\]" [lindex [flop_center $first] 0]]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  lappend added $buffer
  [$buffer findITerm A] connect $scan_in
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous
  place_near $buffer $pin_x [$core yMin]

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
  set pin_x [place_scan_pin "scan_out\[$chain\]" [lindex [flop_center $last] 0]]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  lappend added $buffer
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $scan_out
  place_near $buffer $pin_x [$core yMin]
}
utl::info FLW 946 "Stitched [dict size $chains] chains with $lockup_count lockup latches, removed $removed_buffers buffers."

# Legalization of the new cells alone
source [file join [file dirname [info script]] connect_supplies.tcl]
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

write_db $::env(RESULTS_DIR)/$output_db
