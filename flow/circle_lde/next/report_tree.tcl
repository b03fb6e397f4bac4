# Timing, clock tree and area of a database from the clock tree on

source $::env(SCRIPTS_DIR)/load.tcl
# The mode's SDC is read after the parasitics, as sign-off reads it: the port budgets then count from the register
# nearest the mean arrival on these parasitics. An SDC written by an earlier stage names the register that was
# nearest on that stage's estimate, and on R20's routed grade that one came 3.2 ps before the mean and read 3.4 ps
# less hold at SS than sign-off.
set empty [file join $::env(RESULTS_DIR) report_empty.sdc]
close [open $empty w]
load_design $::env(REPORT_DB) report_empty.sdc
source [file join [file dirname [info script]] ../../lib/connect_supplies.tcl]

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set parasitics [expr {[info exists ::env(REPORT_PARASITICS)] ? $::env(REPORT_PARASITICS) : "placement"}]
if {$parasitics eq "spef"} {
  # SPEF for each corner
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
} else {
  set_wire_rc -clock -layer M6
  estimate_parasitics -$parasitics
}
source /opt/signoff/sdc.tcl
unset -nocomplain ::env(FLOW_FREE_TEST_PORTS)
source $::env(MODE_SDC_FILE)

set report [open $::env(REPORT_FILE) w]
proc say {line} {
  global report
  puts $report $line
  puts $line
}
set scenes [sta::scenes]
say "database $::env(REPORT_DB), parasitics $parasitics, corners [join $scenes]"

# Slack by corner
foreach name $scenes {
  set scene [sta::find_scene $name]
  foreach {side label} {max setup min hold} {
    set worst [sta::worst_slack_scene $scene $side]
    set total [sta::total_negative_slack_scene_cmd $scene $side]
    say [format "%-6s %-5s worst %8.1f ps  total negative %10.1f ps" $name $label \
      [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
  }
}

# Clock arrival at the registers
# Latency is the mean arrival over every register, as the port budgets count it. The spread and the stream port
# registers' distance from the mean follow. The port registers are found by structure, since a timing search from
# the ports does not end once their delays have reference pins.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set port_registers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match s_axis_* [$bterm getName]] && ![string match m_axis_* [$bterm getName]]} continue
  set nets [list [$bterm getNet]]
  set seen [list [[$bterm getNet] getName]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] in {D QN}} {
        dict set port_registers [string map {\\ ""} [$inst getName]] 1
      } elseif {[regexp {^(BUF|INV)} $master]} {
        foreach other [list [$inst findITerm A] [$inst findITerm Y]] {
          set other_net [$other getNet]
          if {$other_net ne "NULL" && [$other_net getName] ni $seen} {
            lappend seen [$other_net getName]
            lappend nets $other_net
          }
        }
      }
    }
  }
}
dict for {clock pins} $latencies {
  set by_corner {}
  dict for {pin corners_seen} $pins {
    dict for {corner time} $corners_seen {
      dict lappend by_corner $corner [list [sta::get_full_name $pin] $time]
    }
  }
  dict for {corner entries} $by_corner {
    set times [lmap entry $entries {lindex $entry 1}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst_port 0.0
    set worst_name ""
    foreach entry $entries {
      lassign $entry name time
      set cell [string map {\\ ""} [file dirname $name]]
      if {[dict exists $port_registers $cell] && abs($time - $mean) > $worst_port} {
        set worst_port [expr {abs($time - $mean)}]
        set worst_name $cell
      }
    }
    say [format "%-8s %-6s registers %5d  latency mean %6.1f  min %6.1f  max %6.1f ps  port registers within %5.1f ps (%s)" \
      $clock $corner [llength $times] [expr {$mean * 1e12}] [expr {[tcl::mathfunc::min {*}$times] * 1e12}] \
      [expr {[tcl::mathfunc::max {*}$times] * 1e12}] [expr {$worst_port * 1e12}] $worst_name]
  }
}

# Macro clock pins against the register mean
foreach pin [get_pins -hierarchical */u_macro/clk] {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners_seen} $arrival {
    dict for {corner time} $corners_seen {
      say [format "macro %-28s %-6s arrival %6.1f ps" [get_full_name $pin] $corner [expr {$time * 1e12}]]
    }
  }
}

# Clock pin slew
# The worst transition at any pin of the clock network, over the loaded corners.
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew $edge max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
}
say [format "clock slew worst %.1f ps at %s" [expr {$worst_slew * 1e12}] $worst_pin]
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Area and cells
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master isFiller] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
say [format "cells %d (SLVT %d, %.1f%%), cell area %.0f um2, taps %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $cells $slvt [expr {100.0 * $slvt / $cells}] $cell_area $tap_area $macro_area \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $report
