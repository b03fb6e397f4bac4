# Clears the dont_touch that kept the released cells from the ECO's repairs, and lists the cells that the ECO
# added: those without the flag

set database [file join $::env(RESULTS_DIR) $::env(RELEASE_DB)]
read_db $database
set block [ord::get_db_block]
set added {}
set kept 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr kept
  } elseif {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend added "[$inst getName] [[$inst getMaster] getName]"
  }
}
if {$kept == 0} {
  utl::error FLW 997 "ECO: no cell of $database carries dont_touch, so the released cells are not known."
}
set stream [open [file join $::env(RESULTS_DIR) 7_3_added_cells.txt] w]
puts $stream [join [lsort $added] \n]
close $stream
utl::info FLW 998 "ECO: $kept released cells cleared, [llength $added] cells added."
write_db $database
