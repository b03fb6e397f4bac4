# Outline and pins of release 1.2's routed layout, which the grade keeps

read_db $::env(GRADE_REFERENCE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

set outline [open $::env(OUTLINE_FILE) w]
puts $outline "# Written by flow/circle_lde/grade/outline.tcl from release 1.2's 6_final.odb"
puts $outline "export DIE_AREA = [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
puts $outline "export CORE_AREA = [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"
close $outline

# One line a pin shape, in database units: port, layer, box and placement status
set pins [open $::env(GRADE_PINS_FILE) w]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    utl::error FLW 1001 "Port [$bterm getName] has no pin in the reference layout."
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      puts $pins [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$bpin getPlacementStatus]]
      incr count
    }
  }
}
close $pins
utl::info FLW 1002 "Outline [microns [$die dx]] x [microns [$die dy]] um and $count pin shapes from the reference layout."
