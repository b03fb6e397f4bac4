# Macro columns: C and W0 west, W1 and I in the middle, F0 and F1 east, over a control band at the south

proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getName] eq $name || [string match "$name/*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 920 "Expected one macro under $name, found [llength $found]."
  }
  return [lindex $found 0]
}

# The M3, M4 and M5 pitches all divide 0.144 um, so a macro on this grid has every pin on a track in either
# orientation.
proc on_grid {microns direction} {
  set steps [expr {$microns / 0.144}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {round($steps * [ord::microns_to_dbu 0.144])}]
}

proc place_column_macro {name x y orientation} {
  set inst [find_macro $name]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

# The pins face the spine or the east channel. A hard blockage beside the halo keeps cells clear of the pin escape
# routes and leaves the hold buffers of the macro inputs just outside it. It starts four sites past the halo, so
# that the end caps which tapcell puts at the ends of the rows stay outside it.
proc add_pin_keepout {inst width} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set near [ord::microns_to_dbu [expr {2.0 + 0.216}]]
  set far [ord::microns_to_dbu [expr {2.0 + 0.216 + $width}]]
  if {[$inst getOrient] eq "MY"} {
    odb::dbBlockage_create $block [expr {[$box xMax] + $near}] [$box yMin] [expr {[$box xMax] + $far}] [$box yMax]
  } else {
    odb::dbBlockage_create $block [expr {[$box xMin] - $far}] [$box yMin] [expr {[$box xMin] - $near}] [$box yMax]
  }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set macro_width [ord::dbu_to_microns [[[find_macro u_tile_c] getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[[find_macro u_tile_c] getMaster] getHeight]]

# Columns and band (um)
# A row segment under 14 um beside a macro gets no tap, so the channels are wider and the middle and east
# columns stand just their two halos apart, which leaves no row between them.
set west_channel 18.0
set east_channel 20.0
set column_gap 4.0
set stack_gap 4.0
set south_band 50.0

set west_x [on_grid [expr {$core_left + $west_channel}] up]
set east_x [on_grid [expr {$core_right - $east_channel - $macro_width}] down]
set middle_x [on_grid [expr {[ord::dbu_to_microns $east_x] - $column_gap - $macro_width}] down]
set lower_y [on_grid [expr {$core_bottom + $south_band}] up]
set upper_y [on_grid [expr {[ord::dbu_to_microns $lower_y] + $macro_height + $stack_gap}] up]

set spine [expr {[ord::dbu_to_microns $middle_x] - [ord::dbu_to_microns $west_x] - $macro_width}]
set headroom [expr {$core_top - [ord::dbu_to_microns $upper_y] - $macro_height}]
if {$spine < 30.0 || $headroom < 2.0} {
  utl::error FLW 921 [format "The core is too small for the macro columns (spine %.1f um, headroom %.1f um)." $spine $headroom]
}

set macros {}
lappend macros [place_column_macro u_tile_c $west_x $lower_y MY]
lappend macros [place_column_macro u_tile_w0 $west_x $upper_y MY]
lappend macros [place_column_macro u_tile_w1 $middle_x $lower_y R0]
lappend macros [place_column_macro u_twiddle_inv $middle_x $upper_y R0]
lappend macros [place_column_macro u_twiddle_fwd0 $east_x $lower_y MY]
lappend macros [place_column_macro u_twiddle_fwd1 $east_x $upper_y MY]

foreach inst $macros {
  add_pin_keepout $inst 3.0
}

utl::info FLW 922 [format "Macro columns at x = %.3f, %.3f and %.3f um, spine %.1f um wide." \
  [ord::dbu_to_microns $west_x] [ord::dbu_to_microns $middle_x] [ord::dbu_to_microns $east_x] $spine]
