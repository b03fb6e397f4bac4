# Port timing of the routed block at one corner, as a timing view states it, for check_views.py

set corner $::env(CHECK_CORNER)
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)
set out [open $::env(CHECK_OUTPUT) w]

# Die and pins
set block [ord::get_db_block]
set die [$block getDieArea]
proc microns {dbu origin} {
  return [format "%.4f" [ord::dbu_to_microns [expr {$dbu - $origin}]]]
}
set x0 [$die xMin]
set y0 [$die yMin]
puts $out "die\t[microns [$die xMax] $x0]\t[microns [$die yMax] $y0]"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [join [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        [[$box getTechLayer] getName] [microns [$box xMin] $x0] [microns [$box yMin] $y0] \
        [microns [$box xMax] $x0] [microns [$box yMax] $y0]] "\t"]
    }
  }
}

# Functional mode as the views take it: no port drivers, derates, uncertainty or budgets
# Without a built tree the budgets count from the clock edge, which leaves the input delays free to replace.
unset -nocomplain ::env(FLOW_FREE_TEST_PORTS)
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
# The load goes on before the first timing, since OpenSTA does not time an output net again for a load set later
set_load $::env(CHECK_LOAD) [all_outputs]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_name $clock] [get_full_name $source]
    puts $out "clock\t[get_name $clock]\t[get_full_name $source]"
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact [dict values $clock_ports] [get_full_name $port]] < 0} {
    lappend data_inputs $port
  }
}

# Each clock in turn launches every port at its rising edge, and only the paths that it also captures count, so
# that no path spans two clock periods.
# An input's setup and hold requirements are those of its worst path at each register, counted from the clock
# pin of the block. An output's delay is its latest arrival after that edge.
proc rise_edge {path_end} {
  return [expr {[[$path_end target_clk_edge] transition] eq "^"}]
}
foreach clock [dict keys $clock_ports] {
  set_input_delay 0 -clock $clock $data_inputs
  set_output_delay 0 -clock $clock [all_outputs]
  set clock_port [dict get $clock_ports $clock]

  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      set worst {}
      foreach path_end [find_timing_paths -${transition}_from $port -to [get_clocks $clock] -path_delay min_max \
          -group_path_count 1000000 -endpoint_path_count 1] {
        if {![$path_end is_check] && ![$path_end is_path_delay]} continue
        if {![rise_edge $path_end]} {
          error "$name reaches a falling edge of $clock, which the check does not cover"
        }
        set latency [$path_end target_clk_delay]
        set arrival [$path_end data_arrival_time]
        if {[$path_end min_max] eq "max"} {
          set side setup
          set value [expr {$arrival - $latency + [$path_end margin]}]
        } else {
          set side hold
          set value [expr {$latency - $arrival + [$path_end margin]}]
        }
        if {![dict exists $worst $side] || $value > [dict get $worst $side]} {
          dict set worst $side $value
        }
      }
      dict for {side value} $worst {
        puts $out [format "check\t%s\t%s\t%s\t%s\t%.4f" $name $side $transition $clock_port [expr {$value * 1e12}]]
      }
    }
  }

  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach side {max min} {
        foreach path_end [find_timing_paths -from [get_clocks $clock] -${transition}_to $port -path_delay $side \
            -group_path_count 1] {
          puts $out [format "output\t%s\t%s\t%s\t%s\t%.4f" $name $side $transition $clock_port \
            [expr {[$path_end data_arrival_time] * 1e12}]]
        }
      }
    }
  }
}
close $out
