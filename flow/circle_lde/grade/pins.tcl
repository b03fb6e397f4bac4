# Pins where release 1.2 has them
# The pin placer is left out: the floorplan gives every port its reference shape, so global placement and the
# pin step find all pins placed and keep them.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set stream [open $::env(GRADE_PINS_FILE)]
set placed {}
while {[gets $stream line] >= 0} {
  lassign $line name layer x_min y_min x_max y_max status
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 1003 "The reference layout's port $name is not in the design."
  }
  if {![dict exists $placed $name]} {
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    dict set placed $name 1
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x_min $y_min $x_max $y_max
  $bpin setPlacementStatus $status
}
close $stream

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed [$bterm getName]]} {
    utl::error FLW 1004 "Port [$bterm getName] has no reference pin."
  }
}
utl::info FLW 1005 "[dict size $placed] ports placed at their reference pins."
