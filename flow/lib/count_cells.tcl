# Cell counts of a database, by kind

read_db $::env(RESULTS_DIR)/$::env(COUNT_DB)
set block [ord::get_db_block]

set kinds {macro tap filler tie buffer inverter flop scan_flop latch clock_gate other}
set slvt_cells 0
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } else {
    switch -regexp -- $name {
      {^TAPCELL} { set kind tap }
      {^(FILLER|DECAP)} { set kind filler }
      {^TIE(HI|LO)} { set kind tie }
      {^(BUF|HB|CKBUF)} { set kind buffer }
      {^(INV|CKINV)} { set kind inverter }
      {^SDF} { set kind scan_flop }
      {^DFF} { set kind flop }
      {^D[HL]L} { set kind latch }
      {^ICG} { set kind clock_gate }
      default { set kind other }
    }
  }
  incr count($kind)
  if {$kind ni {macro tap filler} && [string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
  set area($kind) [expr {$area($kind) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Logic cells leave out buffers, ties and the physical cells, as sign-off counts them
set all_cells 0
set logic_cells 0
foreach kind $kinds {
  if {$kind ni {tap filler}} {
    incr all_cells $count($kind)
  }
  if {$kind ni {tap filler tie buffer}} {
    incr logic_cells $count($kind)
  }
}

set report [open $::env(COUNT_FILE) w]
puts $report [format "%-12s %8s %12s" kind cells "area um2"]
foreach kind $kinds {
  puts $report [format "%-12s %8d %12.1f" $kind $count($kind) $area($kind)]
}
puts $report [format "%-12s %8d" all_cells $all_cells]
puts $report [format "%-12s %8d" logic_cells $logic_cells]
puts $report [format "%-12s %8d %11.1f%%" slvt_cells $slvt_cells [expr {100.0 * $slvt_cells / $all_cells}]]
close $report
puts [exec cat $::env(COUNT_FILE)]
