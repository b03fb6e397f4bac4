# Floorplan and scan targets of circle_lde, held against the placed and floorplan databases and the flow's settings

set failures 0

proc result {passed name detail} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Cells, taps and macros over the core, fill left out
proc utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {$used / (double([$core dx]) * [$core dy])}]
}

# Whether a box overlaps an area given as {x1 y1 x2 y2}
proc overlaps {box area} {
  lassign $area x1 y1 x2 y2
  return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

# The port that drives a net through buffers, or NULL
proc source_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [lindex [$net getBTerms] 0]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return NULL
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

# The instance that drives a net through buffers, or NULL
proc scan_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [ord::get_db_tech]

# Flow settings
set signal_layers [list [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] \
  [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]]
result [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7" && $signal_layers eq {M2 M7}}] \
  routing_layers "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), database [join $signal_layers { to }] (M2 to M7)"
result [expr {$::env(IO_PLACER_H) eq "M4" && $::env(IO_PLACER_V) eq "M5"}] pin_layers \
  "pins west and east on $::env(IO_PLACER_H), south on $::env(IO_PLACER_V) (M4, M5)"

# Outline and utilization
set aspect [expr {double([$core dy]) / [$core dx]}]
result [expr {abs($aspect - 1.2) < 0.01}] aspect_ratio \
  [format "core %.3f x %.3f um, aspect %.3f (1.2)" [microns [$core dx]] [microns [$core dy]] $aspect]
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DB)
set floorplan_utilization [utilization [[$floorplan getChip] getBlock]]
result [expr {abs($floorplan_utilization - 0.54) <= 0.01}] utilization \
  [format "%.1f%% at the floorplan, %.1f%% placed (54 +- 1 at the floorplan)" \
    [expr {100 * $floorplan_utilization}] [expr {100 * [utilization $block]}]]

# Macros: the planned column, row and orientation of each
set plan {
  u_tile_c        west   lower MY
  u_tile_w0       west   upper MY
  u_tile_w1       middle lower R0
  u_twiddle_inv   middle upper R0
  u_twiddle_fwd0  east   lower MY
  u_twiddle_fwd1  east   upper MY
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 6}] macro_count "[llength $macros] macros (6)"
foreach {name column row orientation} $plan {
  set inst NULL
  foreach candidate $macros {
    if {[string match "$name/*" [$candidate getName]]} {
      set inst $candidate
    }
  }
  if {$inst eq "NULL"} {
    result 0 macro_$name "not found"
    continue
  }
  set box [$inst getBBox]
  dict set columns $column [$box xMin]
  dict set rows $row [$box yMin]
  dict set boxes $name $box
  result [expr {[$inst getOrient] eq $orientation}] orientation "[$inst getName] [$inst getOrient] ($orientation, $column column, $row)"
}
set columns_ordered [expr {[dict get $columns west] < [dict get $columns middle] && [dict get $columns middle] < [dict get $columns east]}]
set band [microns [expr {[dict get $rows lower] - [$core yMin]}]]
result [expr {$columns_ordered && [dict get $rows lower] < [dict get $rows upper] && $band >= 49.9}] macro_columns \
  [format "columns west to east, two rows each, south band %.1f um (50)" $band]

# Every macro pin on a routing track of its layer
set off_track 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$shape getTechLayer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
      set tracks [[$block findTrackGrid $layer] getGridY]
    } else {
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      set tracks [[$block findTrackGrid $layer] getGridX]
    }
    if {[lsearch -exact -integer -sorted $tracks $center] < 0} {
      incr off_track
    }
  }
}
result [expr {$off_track == 0}] macro_tracks "$off_track macro pins off their layer's tracks"

# Halos and pin keep-outs
# Before detailed placement the cells are not on rows yet, so only the rows are held to the halos then.
set legalized [expr {![info exists ::env(CHECK_UNLEGALIZED)]}]
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set in_halo 0
set keepouts 0
foreach inst $macros {
  set box [$inst getBBox]
  set halo [list [expr {[$box xMin] - $halo_x + 1}] [expr {[$box yMin] - $halo_y + 1}] \
    [expr {[$box xMax] + $halo_x - 1}] [expr {[$box yMax] + $halo_y - 1}]]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $halo]} {
      incr in_halo
    }
  }
  foreach other [expr {$legalized ? [$block getInsts] : {}}] {
    if {$other ne $inst && [$other isPlaced] && [overlaps [$other getBBox] $halo]} {
      incr in_halo
    }
  }
  set pin_edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] + $halo_x : [$box xMin] - $halo_x}]
  set reach [ord::microns_to_dbu 1.0]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    set beside [expr {[$inst getOrient] eq "MY" ? abs([$area xMin] - $pin_edge) <= $reach : abs([$area xMax] - $pin_edge) <= $reach}]
    if {$beside && ![$blockage isSoft] && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      incr keepouts
      break
    }
  }
}
result [expr {$in_halo == 0}] macro_halos \
  "$in_halo [expr {$legalized ? {rows or cells} : {rows}}] inside the macros' halos of $::env(MACRO_ROWS_HALO_X) um"
result [expr {$keepouts == [llength $macros]}] pin_keepouts "$keepouts of [llength $macros] macros have a placement blockage along their pin edge"

# Ports: side and layer by interface, the core clock under the spine, supplies on M9
set wrong_ports {}
set spine_left [[dict get $boxes u_tile_c] xMax]
set spine_right [[dict get $boxes u_tile_w1] xMin]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        set found [expr {$layer eq "M9"}]
      } elseif {[string match s_axis_* $name]} {
        set found [expr {[$box xMin] == [$die xMin] && $layer eq "M4"}]
      } elseif {[string match m_axis_* $name]} {
        set found [expr {[$box xMax] == [$die xMax] && $layer eq "M4"}]
      } else {
        set found [expr {[$box yMin] == [$die yMin] && $layer eq "M5"}]
        if {$name eq "core_clk"} {
          set found [expr {$found && [$box xMin] > $spine_left && [$box xMax] < $spine_right}]
        }
      }
      if {!$found} {
        lappend wrong_ports "$name on $layer at [format (%.2f,%.2f) [microns [$box xMin]] [microns [$box yMin]]]"
      }
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend wrong_ports "$name unplaced"
  }
}
result [expr {[llength $wrong_ports] == 0}] pin_sides \
  "[llength $wrong_ports] ports off their side or layer (s_axis west M4, m_axis east M4, the rest south M5, supplies M9) [lrange $wrong_ports 0 4]"

# Supply straps, leaving out the short patches of the via stacks
set strap_length [ord::microns_to_dbu 10.0]
foreach net {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && max([$sbox getDX], [$sbox getDY]) >= $strap_length} {
        lappend layers [[$sbox getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  result [expr {$layers eq {M1 M2 M5 M8 M9}}] supply_$net "straps on $layers (M1 M2 M5 M8 M9)"
}

# Scan: every flop a scan flop with its enable from scan_en, and the chains
set plain_flops {}
set scan_flops {}
set looped 0
set off_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} {
    lappend plain_flops [$inst getName]
  } elseif {[regexp {^SDF} $master]} {
    lappend scan_flops $inst
    set port [source_port [[$inst findITerm SE] getNet]]
    if {$port eq "NULL" || [$port getName] ne "scan_en"} {
      incr off_enable
    }
    if {[scan_source [[$inst findITerm SI] getNet]] eq $inst} {
      incr looped
    }
  }
}
result [expr {[llength $plain_flops] == 0}] scan_flops \
  "[llength $scan_flops] scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 2]"
result [expr {$off_enable == 0}] scan_enable "$off_enable scan flops whose SE does not come from scan_en"

# Chains
# Each chain is traced back from its scan_out port through the SI pins, buffers and lockup latches to its scan_in
# port, and must hold exactly the flops and latches of its row in the chain plan, in the plan's order.
set plan {}
if {[info exists ::env(CHAIN_FILE)] && [file readable $::env(CHAIN_FILE)]} {
  set stream [open $::env(CHAIN_FILE)]
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign [split $line "\t"] chain position kind name clock
    dict lappend plan $chain $name
  }
  close $stream
}
set lengths {}
set broken {}
set off_plan {}
set chained {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set members {}
  set length 0
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      set port [lindex [concat [$net getBTerms] NULL] 0]
      if {$port eq "NULL" || [$port getName] ne "scan_in\[$chain\]"} {
        lappend broken "$chain ends at [expr {$port eq {NULL} ? [$net getName] : [$port getName]}]"
      }
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^SDF} $master] && [lsearch -exact $chained [$driver getName]] >= 0} {
      lappend broken "$chain meets [$driver getName] twice"
      break
    } elseif {[regexp {^SDF} $master]} {
      incr length
      lappend chained [$driver getName]
      set members [linsert $members 0 [$driver getName]]
      set net [[$driver findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^DLL} $master]} {
      set members [linsert $members 0 [$driver getName]]
      set net [[$driver findITerm D] getNet]
    } else {
      lappend broken "$chain passes $master [$driver getName]"
      break
    }
  }
  lappend lengths $length
  if {![dict exists $plan $chain] || [dict get $plan $chain] ne $members} {
    lappend off_plan $chain
  }
}
set lengths [lsort -integer $lengths]
set covered [llength [lsort -unique $chained]]
set looped_note [expr {$looped == [llength $scan_flops] ? ", none stitched (every SI on its own QN)" : ""}]
result [expr {[llength $lengths] == 16 && [llength $broken] == 0 && [lindex $lengths end] - [lindex $lengths 0] <= 1 &&
    $covered == [llength $chained] && $covered == [llength $scan_flops]}] scan_chains \
  "[llength $lengths] chains of [lindex $lengths 0] to [lindex $lengths end] flops, [string trim "[llength $broken] broken [lrange $broken 0 2]"], $covered of [llength $scan_flops] flops on them$looped_note (16 within one flop, all flops)"
result [expr {[dict size $plan] == 16 && [llength $off_plan] == 0}] scan_order \
  "[string trim "[llength $off_plan] chains differ from the [dict size $plan] in the chain plan [lrange $off_plan 0 4]"] (every chain in the plan's order)"

if {$failures > 0} {
  utl::error FLW 950 "$failures floorplan or scan targets missed in $::env(PLACED_DB)."
}
utl::info FLW 951 "Floorplan and scan targets met in $::env(PLACED_DB)."
