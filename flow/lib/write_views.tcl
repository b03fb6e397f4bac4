# Hand-off views of the routed block at one corner, late and early; the SS session also writes the abstract and the
# physical netlist

set corner $::env(VIEW_CORNER)
set out $::env(HANDOFF_DIR)
set generator "flow/lib/write_views.tcl"
set start [clock seconds]
proc report_step {what} {
  puts [format "%s at %s, %d s" $what $::corner [expr {[clock seconds] - $::start}]]
}

# Kit Liberty of this corner alone
# With several corners loaded, write_timing_model gives the fast view the slow clock-to-output.
source $::env(PLATFORM_TCL)
set library_lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
foreach library [concat $::env([dict get $library_lists $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $out/circle_lde.spef

# Functional mode without port drivers or derates
# write_timing_model counts a clock port's driving cell into every arc, and a data port's into that port's own
# arcs, while the chip's timing puts its own driver on each pin. The SDC's driving cells and derates are held
# back for the model and its output tables, and applied afterwards for the clock arrival, which the port budgets
# count with both.
unset -nocomplain ::env(FLOW_FREE_TEST_PORTS)
set held_calls {}
rename set_driving_cell set_driving_cell_held
rename set_timing_derate set_timing_derate_held
proc set_driving_cell {args} {
  lappend ::held_calls [list set_driving_cell {*}$args]
}
proc set_timing_derate {args} {
  lappend ::held_calls [list set_timing_derate {*}$args]
}
source $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]

# Timing model
# It must be the session's first timing: it takes the clock-to-output from the last timing update, which would
# otherwise count the SDC's 5 fF output load twice (14 ps at SS).
set library_file $out/circle_lde_$corner.lib
write_timing_model -library_name circle_lde_$corner -cell_name circle_lde $library_file.raw
set stream [open $library_file.raw]
set text [read $stream]
close $stream
file delete $library_file.raw

# Clock-to-output over the routed output nets
# Past the output net's own capacitance, the model's tables add only the driver's delay for the extra load and
# leave out the net's resistance to the port (up to 13 ps at 5 fF). Each output table is timed again at the pin's
# own capacitance plus 0 to 64 fF, with the extra load on the port. OpenSTA does not time an output net again for
# a load set after its first timing (4 fF more on s_axis_tready moved nothing at SS), so the SPEF is read again
# for each load.
# The late view takes each output's latest path and the early view its earliest, with the slews of each.
set clock_names {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_names [get_full_name $source] [get_name $clock]
  }
}
set own_load {}
foreach {match name load} [regexp -all -inline {pin\("([^"]+)"\) \{\n *direction : output;\n *capacitance : ([0-9.]+);} $text] {
  dict set own_load $name $load
}
set extra_loads {0 2 4 8 16 32 64}
set routed {}
foreach extra $extra_loads {
  set_load $extra [all_outputs]
  read_spef $out/circle_lde.spef
  foreach port [all_outputs] {
    set name [get_full_name $port]
    dict for {clock_port clock} $clock_names {
      foreach transition {rise fall} {
        foreach {view side} {late max early min} {
          set path_end [find_timing_paths -from [get_clocks $clock] -${transition}_to $port -path_delay $side \
            -group_path_count 1]
          if {$path_end eq ""} continue
          dict lappend routed [list $view $name $clock_port cell_$transition] \
            [format "%.5f" [expr {[$path_end data_arrival_time] * 1e12}]]
          dict lappend routed [list $view $name $clock_port ${transition}_transition] \
            [format "%.5f" [get_property $port slew_${side}_$transition]]
        }
      }
    }
  }
}
dict for {key values} $routed {
  if {[llength $values] != [llength $extra_loads]} {
    utl::error FLW 956 "Output $key was not timed at every load."
  }
  if {[lindex $key 0] eq "late" && ![dict exists $routed [lreplace $key 0 0 early]]} {
    utl::error FLW 957 "Output [lrange $key 1 end] has a latest path and no earliest one."
  }
}

# The model's output tables replaced by one view's routed timing
proc routed_tables {text view} {
  set lines {}
  set pin ""
  set related ""
  set table ""
  foreach line [split $text "\n"] {
    if {[regexp {^ *pin\("([^"]+)"\) \{} $line -> pin]} {
      set related ""
    } elseif {[regexp {^ *timing\(\) \{} $line]} {
      set related ""
    } elseif {[regexp {^ *related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^ *([a-z_]+)\([a-z_0-9]+\) \{} $line -> table]} {
    } elseif {[dict exists $::routed [list $view $pin $related $table]]} {
      if {[regexp {^( *index_1\(")[^"]+("\);)$} $line -> before after]} {
        set index [lmap extra $::extra_loads { format "%.5f" [expr {[dict get $::own_load $pin] + $extra}] }]
        set line "$before[join $index ", "]$after"
      } elseif {[regexp {^( *values\(")[^"]+("\);)$} $line -> before after]} {
        set line "$before[join [dict get $::routed [list $view $pin $related $table]] ,]$after"
      }
    }
    lappend lines $line
  }
  return [join $lines "\n"]
}

# Supply pins and area
# OpenSTA writes the supply ports as signal inputs, and the area as the sum of the instances without a
# semicolon. The supplies become pg_pins at the library's voltage, and the area is the die's.
set block [ord::get_db_block]
if {![regexp {\n  nom_voltage *: ([0-9.]+);\n} $text -> voltage]} {
  utl::error FLW 954 "No nominal voltage in the timing model."
}
set voltage_maps ""
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set level [expr {$type eq "POWER" ? $voltage : "0.00"}]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  append voltage_maps "  voltage_map ($name, $level);\n"
  set pg_pin "    pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $pg_type;\n    \}\n"
  if {![regsub "    pin\\(\"$name\"\\) \\{\n      direction : input;\n      capacitance : 0.0000;\n    \\}\n" $text \
      $pg_pin text]} {
    utl::error FLW 955 "No supply pin $name in the timing model."
  }
}
regsub {\n(  nom_voltage *: [0-9.]+;\n)} $text "\n\\1$voltage_maps" text

set die [$block getDieArea]
set area [format "%.3f" [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]
if {![regsub {\n    area : [0-9.]+ *\n} $text "\n    area : $area;\n" text]} {
  utl::error FLW 950 "No cell area in the timing model."
}

# Late and early views
# The early view is the min library beside the late one. Its input checks are the late view's, since setup is
# already taken from the latest path into the block and hold from the earliest, so only its output tables and
# its name differ.
set stream [open $library_file w]
puts $stream "/* circle_lde at $corner, functional mode, written by $generator from the routed database */"
puts -nonewline $stream [routed_tables $text late]
close $stream
report_step "Wrote $library_file"

set early_file $out/circle_lde_${corner}_early.lib
if {![regsub {^library \(circle_lde_[A-Z]+\)} [routed_tables $text early] "library (circle_lde_${corner}_early)" \
    early_text]} {
  utl::error FLW 958 "No library name in the timing model."
}
set stream [open $early_file w]
puts $stream "/* circle_lde at $corner, functional mode, early arcs, written by $generator from the routed database */"
puts -nonewline $stream $early_text
close $stream
report_step "Wrote $early_file"

# Mean clock arrival at the registers, with the SDC's drivers and derates
rename set_driving_cell {}
rename set_timing_derate {}
rename set_driving_cell_held set_driving_cell
rename set_timing_derate_held set_timing_derate
foreach call $held_calls {
  {*}$call
}
set arrival_file [open $out/clock_arrival_$corner.tsv w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrival [mean_clock_arrival $name]
  puts $arrival_file [format "%s\t%.2f" $name $arrival]
  report_step [format "Mean clock arrival of %s %.2f ps" $name $arrival]
}
close $arrival_file

# The abstract and the physical netlist hold for every corner
proc microns {dbu origin} {
  return [format "%.3f" [ord::dbu_to_microns [expr {$dbu - $origin}]]]
}
if {$corner eq "SS"} {
  # Netlist with the physical cells (fill, taps and decaps) and their supply pins
  write_verilog -include_pwr_gnd $out/circle_lde_physical.v
  report_step "Wrote $out/circle_lde_physical.v"

  # Abstract
  # write_abstract_lef obstructs every occupied layer up to the top of the shapes rather than the die, which
  # covers the M9 supply pins and leaves a band at the top open. The obstructions are written again: the die on
  # M1 to M8, which carry the block's signals and its M8 mesh, and on M9 everything outside the supply pins.
  write_abstract_lef -bloat_occupied_layers $out/circle_lde.lef.raw
  set stream [open $out/circle_lde.lef.raw]
  set text [read $stream]
  close $stream
  file delete $out/circle_lde.lef.raw

  set x0 [$die xMin]
  set y0 [$die yMin]
  set strap_boxes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          utl::error FLW 951 "Supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]."
        }
        lappend strap_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # M9 outside the straps, one slab between each pair of strap edges
  set edges [list [$die xMin] [$die xMax]]
  foreach box $strap_boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -integer -unique $edges]
  set m9_obstructions {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set bottom [$die yMin]
    foreach box [lsort -integer -index 1 $strap_boxes] {
      lassign $box box_left box_bottom box_right box_top
      if {$box_left > $left || $box_right < $right} continue
      if {$box_bottom > $bottom} {
        lappend m9_obstructions [list $left $bottom $right $box_bottom]
      }
      set bottom [expr {max($bottom, $box_top)}]
    }
    if {$bottom < [$die yMax]} {
      lappend m9_obstructions [list $left $bottom $right [$die yMax]]
    }
  }

  set obstructions "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    append obstructions "    LAYER $layer ;\n     RECT  0 0 [microns [$die xMax] $x0] [microns [$die yMax] $y0] ;\n"
  }
  append obstructions "    LAYER M9 ;\n"
  foreach box $m9_obstructions {
    lassign $box left bottom right top
    append obstructions "     RECT  [microns $left $x0] [microns $bottom $y0] [microns $right $x0] [microns $top $y0] ;\n"
  }
  append obstructions "  END\n"
  if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text]} {
    utl::error FLW 952 "No obstructions in the abstract."
  }

  # The clock ports are clock pins
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      if {![regsub "(\n  PIN $name\n    DIRECTION INPUT ;\n    USE) SIGNAL" $text {\1 CLOCK} text]} {
        utl::error FLW 953 "No input pin $name in the abstract."
      }
    }
  }

  set stream [open $out/circle_lde.lef w]
  puts $stream "# circle_lde abstract, written by $generator from the routed database"
  puts -nonewline $stream $text
  close $stream
  report_step "Wrote $out/circle_lde.lef"
}
