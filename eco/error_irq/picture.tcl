# Picture of the ECO layout around the APB registers, with the cells that the ECO added highlighted

read_db $::env(RESULTS_DIR)/$::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stream [open [file join $::env(RESULTS_DIR) 7_3_added_cells.txt]]
set added [lmap line [split [string trim [read $stream]] \n] {lindex $line 0}]
close $stream

# Window: the added cells' bounding box and 8 um around it
set x1 {}
foreach name $added {
  set box [[$block findInst $name] getBBox]
  if {$x1 eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  }
  set x1 [expr {min($x1, [$box xMin])}]
  set y1 [expr {min($y1, [$box yMin])}]
  set x2 [expr {max($x2, [$box xMax])}]
  set y2 [expr {max($y2, [$box yMax])}]
}
set core [$block getCoreArea]
set ::window [lmap value [list [expr {max($x1 - 8 * $dbu, [$core xMin])}] [expr {max($y1 - 8 * $dbu, 0)}] \
  [expr {$x2 + 8 * $dbu}] [expr {$y2 + 8 * $dbu}]] {expr {double($value) / $dbu}}]
set ::added $added
puts "ECO picture: [llength $added] added cells, window $::window um"

set picture {
  foreach name $::added {
    gui::highlight_inst $name 0
  }
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M1" visible true
  gui::set_display_controls "Layers/M2" visible true
  gui::set_display_controls "Layers/M3" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -area $::window -resolution 0.02 $::env(PICTURE_FILE)
}
gui::show $picture false
