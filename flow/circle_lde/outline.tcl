# Core and die outline from the synthesized area

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set db [ord::get_db]

set target_utilization 0.54
set aspect_ratio 1.2
set die_margin 2.16

# Synthesized area, with every flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQN} $name]} {
    set master [$db findMaster [string map {DFFHQN SDFH} $name]]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc core_size {area aspect_ratio} {
  set width [expr {sqrt($area / $aspect_ratio)}]
  set width [expr {ceil($width / 0.054) * 0.054}]
  set height [expr {ceil($width * $aspect_ratio / 0.27) * 0.27}]
  return [list $width $height]
}

# Taps and end caps, counted on a trial floorplan of the size that the cells and macros alone would need, with
# the macro columns and the platform's tap rule in place
lassign [core_size [expr {($cell_area + $macro_area) / $target_utilization}] $aspect_ratio] width height
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$width + 2 * $die_margin}] [expr {$height + 2 * $die_margin}]] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $width}] [expr {$die_margin + $height}]]
source $::env(MACRO_PLACEMENT_TCL)
source $::env(TAPCELL_TCL)
set taps 0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr taps
    set tap_area [expr {$tap_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}

lassign [core_size [expr {($cell_area + $macro_area + $tap_area) / $target_utilization}] $aspect_ratio] width height
set core_area [expr {$width * $height}]
set die_width [expr {$width + 2 * $die_margin}]
set die_height [expr {$height + 2 * $die_margin}]

set outline [open $::env(OUTLINE_FILE) w]
puts $outline "# Written by flow/circle_lde/outline.tcl from 1_synth.odb"
puts $outline [format "# cells %.1f um2 (scan flops counted), macros %.1f um2, %d taps and end caps %.1f um2" \
  $cell_area $macro_area $taps $tap_area]
puts $outline [format "# utilization %.2f%% of a core of %.3f x %.3f um" \
  [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}] $width $height]
puts $outline [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $outline [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $die_margin $die_margin \
  [expr {$die_margin + $width}] [expr {$die_margin + $height}]]
puts $outline [format "export SIZED_UTILIZATION = %.4f" [expr {($cell_area + $macro_area + $tap_area) / $core_area}]]
close $outline

utl::info FLW 910 [format "Core %.3f x %.3f um for %.1f um2 of cells and %.1f um2 of macros." $width $height $cell_area $macro_area]
