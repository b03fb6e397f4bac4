# Clock latency of every register and macro at one mode and corner (run by clock_tree.py)

read_db $::env(CLOCK_DATABASE)

# Libraries of the corner; the sequential ones come without the clock gate's shift-mode arc condition
set corner $::env(CLOCK_CORNER)
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  read_liberty $libraries/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $libraries/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $libraries/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $::env(CLOCK_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $libraries/fakeram7_256x256.lib

read_sdc $::env(CLOCK_SDC)

# Parasitics
# The clocks are propagated first: the placement estimate leaves out the nets of ideal clocks, and then gave every
# tree pin the driver's slew alone
set_propagated_clock [all_clocks]
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source flow/lib/layer_rc.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
report_worst_slack -max > /dev/null

# Early and late latency of each sink's active edge from its clock's source edge, in ps
set sinks {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  if {$active eq ""} continue
  set macro [get_property [$pin instance] is_memory]
  foreach side {min max} {
    set paths [$vertex path_iterator $active $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock source_edge]} continue
      set source_time [[sta::find_clock $clock] time [expr {$source_edge eq "^" ? "rise" : "fall"}]]
      set latency [sta::time_sta_ui [expr {[$path arrival] - $source_time}]]
      set key [list $clock [get_full_name $pin]]
      if {![dict exists $sinks $key $side] || [tcl::mathfunc::$side [dict get $sinks $key $side] $latency] == $latency} {
        dict set sinks $key $side $latency
      }
      dict set sinks $key macro $macro
    }
    $paths finish
  }
}

# Registers on port paths: the capture registers of inputs and the launch registers of outputs, leaving out
# bounds set with set_max_delay (the reset synchronizers)
set port_registers {}
set from_inputs [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach end $from_inputs {
  if {[$end is_check] && ![$end is_path_delay]} {
    dict set port_registers [get_full_name [[$end target_clk_path] pin]] 1
  }
}
set to_outputs [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1000 -unique_paths_to_endpoint]
foreach end $to_outputs {
  if {[$end is_output_delay]} {
    dict set port_registers [get_full_name [[[$end path] start_path] pin]] 1
  }
}

# Slew at every pin of the trees: the sinks and the inputs of every buffer and gate up to the clock ports
set tree_pins {}
set seen_nets {}
set todo [all_registers -clock_pins]
while {[llength $todo] > 0} {
  set todo [lassign $todo pin]
  set name [get_full_name $pin]
  if {[dict exists $tree_pins $name]} continue
  dict set tree_pins $name [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1 || [dict exists $seen_nets [get_full_name $net]]} continue
  dict set seen_nets [get_full_name $net] 1
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
      if {[get_property $input lib_pin_name] in {A CLK}} {
        lappend todo $input
      }
    }
  }
}
set stream [open $::env(CLOCK_SLEW_REPORT) w]
dict for {name slew} $tree_pins {
  puts $stream "$name $slew"
}
close $stream

# One line per sink: clock, pin, early and late latency, macro, port register
set stream [open $::env(CLOCK_REPORT) w]
dict for {key times} $sinks {
  lassign $key clock pin
  puts $stream "$clock $pin [dict get $times min] [dict get $times max] [dict get $times macro]\
    [dict exists $port_registers $pin]"
}
close $stream
puts "[dict size $sinks] clock sinks, [dict size $port_registers] port registers"
