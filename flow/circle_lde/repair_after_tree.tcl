# After the clock tree: port registers on the mean arrival, port budgets from the built tree, then setup and
# hold repair

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port registers on the mean
# The tree builder balances each gate's branch on its own, so a leaf of stream port registers can land well
# before the mean arrival that the port budgets count from. Such a leaf gets buffers ahead of it, one at a time,
# until its port registers are within 15 ps of the mean at SS.
set mean [expr {[mean_clock_arrival core_clk slow] * 1e-12}]
proc slow_arrival {name} {
  set pin [get_pins $name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found core_clk slow]} {
    utl::warn FLW 963 "$name has no core_clk arrival at the slow corner."
    return {}
  }
  return [dict get $found core_clk slow]
}

# insert_buffer stops with a crash in this hierarchical database, so the buffer is made by odb
proc delay_leaf {net index} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "clock_delay_$index"]
  set output [odb::dbNet_create $block "clock_delay_$index"]
  $output setSigType CLOCK
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [$driver getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

set block [ord::get_db_block]
set leaves {}
foreach inst $::port_register_insts {
  dict lappend leaves [[[$inst findITerm CLK] getNet] getName] "[$inst getName]/CLK"
}
set inserted 0
set offsets {}
dict for {net_name pins} $leaves {
  for {set step 0} {$step < 8} {incr step} {
    set arrivals [concat {*}[lmap pin $pins {slow_arrival $pin}]]
    if {[llength $arrivals] == 0} break
    set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
    if {$offset > -15e-12} break
    delay_leaf [$block findNet $net_name] $inserted
    incr inserted
    estimate_parasitics -placement
  }
  if {[llength $arrivals] > 0} {
    lappend offsets [format "%s %d registers %+.1f ps" $net_name [llength $arrivals] [expr {$offset * 1e12}]]
  }
}
utl::info FLW 964 "Stream port register leaves against the mean of [format %.1f [expr {$mean * 1e12}]] ps:\n[join $offsets \n]"
utl::info FLW 962 "Inserted $inserted buffers ahead of stream port register leaves."

# Port budgets from the balanced tree
# The SDC is read once only after the tree, since OpenSTA can't replace an input delay with a reference pin.
source $::env(MODE_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
