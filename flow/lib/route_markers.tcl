# The router's own checker on a routed database (MARKER_INPUT) in a session of its own, so that it reads every
# wire afresh rather than the router's state of the session that routed it. The die is checked in vertical
# strips, one at a time: checked whole, R11's die took the checker past 30 GB. Neighbouring strips overlap by
# 2 um, and each keeps the markers inside its own share only, since the checker reports false markers where
# its box cuts a wire. The kept markers go to MARKER_REPORT in the checker's own format.

read_db $::env(MARKER_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# The checker works in tiles of 7 by 7 routing cells, and reports false markers at their edges too. On the
# global router's grid its tiles are 4 um wide; here the grid is set to tiles of 20 um, and the routing guides,
# which belong to the old grid, are dropped. The database is not written back.
foreach net [$block getNets] {
  $net clearGuides
}
set step [expr {20 * $dbu / 7}]
set grid [$block getGCellGrid]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
set count $::env(MARKER_STRIPS)
set overlap [expr {2 * $dbu}]
set width [expr {([$die dx] + $count - 1) / $count}]
set output [open $::env(MARKER_REPORT) w]
set kept 0
for {set strip 0} {$strip < $count} {incr strip} {
  set low [expr {[$die xMin] + $strip * $width}]
  set high [expr {min([$die xMax], $low + $width)}]
  set report $::env(MARKER_REPORT).strip$strip
  drt::check_drc -box [list [expr {max([$die xMin], $low - $overlap)}] [$die yMin] \
    [expr {min([$die xMax], $high + $overlap)}] [$die yMax]] -output_file $report -marker_name eco_strip$strip
  set stream [open $report]
  set lines [split [read $stream] \n]
  close $stream
  file delete $report
  # A marker is three lines: its type, its sources and its box in microns
  for {set i 0} {$i + 2 < [llength $lines]} {incr i} {
    set type [lindex $lines $i]
    if {![string match "violation type:*" $type]} continue
    set sources [lindex $lines [expr {$i + 1}]]
    set box [lindex $lines [expr {$i + 2}]]
    if {![regexp {bbox = \(([-0-9.]+), [-0-9.]+\) - \(([-0-9.]+), [-0-9.]+\)} $box -> x1 x2]} {
      error "route_markers: unread marker box '$box'"
    }
    set middle [expr {($x1 + $x2) / 2 * $dbu}]
    if {$middle >= $low && ($middle < $high || $high == [$die xMax])} {
      puts $output $type
      puts $output $sources
      puts $output $box
      incr kept
    }
    incr i 2
  }
}
close $output
puts "route_markers: $kept markers in $count strips"
