# Setup miss of a routed layout at one corner in the functional mode, by class

set out $::env(MISS_OUT)
file mkdir $out

# Routed block at the corner
suppress_message STA 1212
foreach library $::env(MISS_LIBERTY) {
  read_liberty $library
}
read_db $::env(MISS_ODB)
read_spef $::env(MISS_SPEF)

# Functional mode on the built tree
set ::clock_tree_built 1
source $::env(MISS_SDC)
set_propagated_clock [all_clocks]
# Sign-off's timing session turns these checks on as well
set sta_gated_clock_checks_enabled 1
set sta_recovery_removal_checks_enabled 1

# Worst setup and hold
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/setup_worst.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $out/hold_worst.rpt
set summary [open $out/summary.txt w]
puts $summary [format "core_clk period %.0f ps" [sta::time_sta_ui [[sta::find_clock core_clk] period]]]
puts $summary [format "worst setup slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "total negative setup slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "worst hold slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Every setup endpoint under zero, its worst path
# An endpoint can be in several path groups; it keeps the worst of them.
proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}
proc worst_by_endpoint {args} {
  set worst {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint {*}$args] {
    set name [get_full_name [$end pin]]
    if {![dict exists $worst $name] || [$end slack] < [dict get $worst $name slack]} {
      set holds 0
      foreach pin [[$end path] pins] {
        if {[string match hold* [get_name [$pin instance]]] && [sta::pin_direction $pin] eq "output"} {
          incr holds
        }
      }
      dict set worst $name [dict create slack [$end slack] pin [$end pin] start [get_property $end startpoint] \
        role [$end check_role] holds $holds]
    }
  }
  return $worst
}
set worst_end [worst_by_endpoint -slack_max 0]
puts $summary "setup endpoints under zero [dict size $worst_end]"
set with_holds 0
set hold_total 0
dict for {name entry} $worst_end {
  if {[dict get $entry holds] > 0} { incr with_holds }
  incr hold_total [dict get $entry holds]
}
puts $summary "of them with hold buffers on their worst path $with_holds, hold buffers on those paths $hold_total"

# Cells and pins of the classes
proc registers_named {pattern} {
  return [lmap cell [all_registers -cells] {
    expr {[regexp $pattern [get_full_name $cell]] ? $cell : [continue]}
  }]
}
set s_axis_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast}]
set m_axis_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set macros [lmap cell [all_registers -cells] {
  expr {[get_property $cell ref_name] eq "fakeram7_256x256" ? $cell : [continue]}
}]
# The multiply stages: Booth rows compressed to four, then to a carry-save pair, then the canonical product
set partial_rows [registers_named {u_butterfly/partial_rows[\[$]}]
set carry_save_product [registers_named {u_butterfly/product_(sum|carry)[\[$]}]
set canonical_product [registers_named {u_butterfly/product[\[$]}]
set other_butterfly [registers_named {u_butterfly/(operand_|multiplicand|direct_|inverse_|booth_|sum_out|diff_out)}]
# The twiddle selects' word registers steer every unit's twiddle lane, so they count as control
set control [registers_named {^(u_sequencer|u_job_control)/|^u_twiddle_select_[a-z]+/word_}]
set gate_enables [lmap cell [get_cells -hierarchical *] {
  expr {[string match ICG* [get_property $cell ref_name]] ? [get_pins [get_full_name $cell]/ENA] : [continue]}
}]

# Reach of m_axis_tready
puts $summary "m_axis_tready setup endpoints [dict size [worst_by_endpoint -from [get_ports m_axis_tready]]]"

# Each class as timing path arguments
set class_arguments [list \
  a_s_axis_inputs [list -from $s_axis_inputs] \
  a_s_axis_tready_output [list -to [get_ports s_axis_tready]] \
  a_m_axis_outputs [list -to $m_axis_outputs] \
  a_m_axis_tready_input [list -from [get_ports m_axis_tready]] \
  b_macro_read [list -from $macros] \
  b_macro_write [list -to $macros] \
  c_butterfly_partial_rows [list -to $partial_rows] \
  c_butterfly_carry_save_product [list -to $carry_save_product] \
  c_butterfly_canonical_product [list -to $canonical_product] \
  d_control_fanout [list -from $control] \
  e_clock_gate_enable [list -to $gate_enables] \
  f_butterfly_other_stages [list -to $other_butterfly] \
]

# Partition of the endpoints under zero
# An endpoint goes to the first class that takes its worst path, in the order of class_arguments, so that each
# endpoint counts once. The classes' own counts below may share endpoints.
set members {}
foreach {class arguments} $class_arguments {
  dict for {name entry} [worst_by_endpoint {*}$arguments -slack_max 0] {
    dict set members $class $name 1
  }
}
proc class_of {name start pin} {
  foreach {class arguments} $::class_arguments {
    if {![dict exists $::members $class $name]} continue
    set start_name [get_full_name $start]
    set end_name [get_full_name $pin]
    # The endpoint is in the class; its worst path must be as well
    switch -glob $class {
      a_s_axis_inputs { if {[string match s_axis_t* $start_name]} { return $class } }
      a_m_axis_tready_input { if {$start_name eq "m_axis_tready"} { return $class } }
      b_macro_read { if {[get_property [$start instance] ref_name] eq "fakeram7_256x256"} { return $class } }
      d_control_fanout {
        if {[regexp {^(u_sequencer|u_job_control)/|^u_twiddle_select_[a-z]+/word_} $start_name]} {
          return $class
        }
      }
      default { return $class }
    }
  }
  set start_block [expr {[$start is_top_level_port] ? "port" : [lindex [split [get_full_name $start] /] 0]}]
  return "f_other $start_block"
}

set endpoints [open $out/endpoints.tsv w]
puts $endpoints "slack_ps\tclass\tendpoint\tstartpoint\trole\thold_buffers"
set partition {}
set partition_tns {}
dict for {name entry} $worst_end {
  set class [class_of $name [dict get $entry start] [dict get $entry pin]]
  puts $endpoints [join [list [ps [dict get $entry slack]] $class $name [get_full_name [dict get $entry start]] \
    [dict get $entry role] [dict get $entry holds]] \t]
  dict incr partition $class
  dict set partition_tns $class [expr {([dict exists $partition_tns $class] ? [dict get $partition_tns $class] : 0) \
    + [dict get $entry slack]}]
}
close $endpoints

# Launch and capture of a class's worst path, read off the report, whose clock lines carry the derates
# The launch latency is the arrival at the launch register's clock pin, or at the reference register's for a port
# budget; the capture latency likewise. The common point is the last tree pin that both clock paths list.
proc path_figures {text} {
  set lines [split $text \n]
  set edges [lsearch -all -regexp $lines {clock \S+ \((rise|fall) edge\)}]
  set arrival_line [lsearch -regexp $lines {data arrival time}]
  set figures [dict create crpr 0.0 external 0.0 setup 0.0 launch 0.0 launch_time 0.0 capture 0.0 capture_time 0.0]
  foreach {side first last} [list launch [lindex $edges 0] $arrival_line capture [lindex $edges 1] end] {
    set section [lrange $lines $first $last]
    set edge_time [lindex [regexp -inline -all {[-0-9.]+} [lindex $section 0]] end]
    set tree {}
    foreach line $section {
      if {![regexp {([-0-9.]+) [\^v] (\S+) \(} $line -> time pin]} continue
      if {[regexp {/(CLK|clk)$} $pin]} {
        dict set figures $side [format %.1f [expr {$time - $edge_time}]]
        dict set figures ${side}_time $time
        break
      }
      lappend tree $pin
      dict set figures ${side}_at $pin [expr {$time - $edge_time}]
    }
    dict set figures ${side}_tree $tree
  }
  set hold_delay 0.0
  set hold_count 0
  foreach line [lrange $lines [lindex $edges 0] $arrival_line] {
    if {[regexp {([-0-9.]+)\s+[-0-9.]+ [\^v] (\S+) \(} $line -> delay pin]
        && [string match hold* [file tail [file dirname $pin]]]} {
      set hold_delay [expr {$hold_delay + $delay}]
      incr hold_count
    }
  }
  dict set figures hold_delay [format %.1f $hold_delay]
  dict set figures hold_count $hold_count
  regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> crpr
  if {[info exists crpr]} { dict set figures crpr $crpr }
  regexp {([-0-9.]+)\s+[-0-9.]+\s+(?:[v^] )?(?:input|output) external delay} $text -> external
  if {[info exists external]} { dict set figures external [expr {abs($external)}] }
  regexp {([-0-9.]+)\s+[-0-9.]+\s+library setup time} $text -> setup
  if {[info exists setup]} { dict set figures setup $setup }
  regexp {([-0-9.]+)\s+data arrival time} $text -> arrival
  dict set figures arrival $arrival
  set common ""
  foreach first [dict get $figures launch_tree] second [dict get $figures capture_tree] {
    if {$first ne $second || $first eq ""} break
    set common $first
  }
  dict set figures common $common
  # Late minus early arrival at the common point, which CRPR credits back on a register path but not on a port
  # budget taken from a reference pin
  dict set figures common_pessimism 0.0
  if {$common ne ""} {
    dict set figures common_pessimism [format %.1f [expr {[dict get $figures launch_at $common] \
      - [dict get $figures capture_at $common]}]]
  }
  return $figures
}

# The figures of the worst path from start to pin, its report kept under the label
proc path_row {label start pin} {
  sta::redirect_string_begin
  report_checks -path_delay max -from $start -to $pin -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1
  set text [sta::redirect_string_end]
  puts $::paths "# $label\n$text"
  set figures [path_figures $text]
  dict with figures {
    set penalty [format %.1f [expr {$launch - $capture - $crpr}]]
    set data [format %.1f [expr {$arrival - $launch_time - ([$start is_top_level_port] ? $external : 0)}]]
  }
  return [list $launch $capture $crpr $penalty $external $data $setup $common $common_pessimism $hold_count \
    $hold_delay]
}

set paths [open $out/class_paths.rpt w]
set table [open $out/classes.tsv w]
puts $table [join {class endpoints_in_class endpoints_by_worst_path tns_by_worst_path_ps worst_ps startpoint endpoint
  launch_ps capture_ps crpr_ps clock_penalty_ps external_ps data_ps setup_ps common_point common_pessimism_ps
  hold_buffers hold_delay_ps} \t]
foreach {class arguments} $class_arguments {
  set violating [dict size [worst_by_endpoint {*}$arguments -slack_max 0]]
  set end ""
  foreach candidate [find_timing_paths -path_delay max {*}$arguments] {
    if {$end eq "" || [$candidate slack] < [$end slack]} {
      set end $candidate
    }
  }
  if {$end eq ""} {
    puts $table "$class\t0\t0\t0.0\tno path"
    continue
  }
  # A path end goes stale at the next timing query, so it is read out first
  set start [get_property $end startpoint]
  set pin [$end pin]
  set slack [$end slack]
  set count [expr {[dict exists $partition $class] ? [dict get $partition $class] : 0}]
  set tns [expr {[dict exists $partition_tns $class] ? [ps [dict get $partition_tns $class]] : 0.0}]
  puts $table [join [list $class $violating $count $tns [ps $slack] [get_full_name $start] [get_full_name $pin] \
    {*}[path_row $class $start $pin]] \t]
}
dict for {class count} $partition {
  if {[string match f_other* $class]} {
    puts $table "$class\t$count\t$count\t[ps [dict get $partition_tns $class]]"
  }
}
close $table

# Endpoints under zero by start register, bits folded, and end block
set bundles {}
set bundle_count {}
set bundle_tns {}
dict for {name entry} $worst_end {
  set start_name [regsub -all {\[[0-9]+\]} [get_full_name [dict get $entry start]] {[*]}]
  set key "$start_name -> [lindex [split $name /] 0]"
  dict incr bundle_count $key
  dict set bundle_tns $key [expr {([dict exists $bundle_tns $key] ? [dict get $bundle_tns $key] : 0) \
    + [dict get $entry slack]}]
  if {![dict exists $bundles $key]
      || [dict get $entry slack] < [dict get $worst_end [dict get $bundles $key] slack]} {
    dict set bundles $key $name
  }
}
set table [open $out/bundles.tsv w]
puts $table [join {bundle endpoints tns_ps worst_ps endpoint launch_ps capture_ps crpr_ps clock_penalty_ps external_ps
  data_ps setup_ps common_point common_pessimism_ps hold_buffers hold_delay_ps} \t]
foreach key [lsort [dict keys $bundles]] {
  set entry [dict get $worst_end [dict get $bundles $key]]
  puts $table [join [list $key [dict get $bundle_count $key] [ps [dict get $bundle_tns $key]] \
    [ps [dict get $entry slack]] [dict get $bundles $key] {*}[path_row $key [dict get $entry start] \
    [dict get $entry pin]]] \t]
}
close $table
close $paths

# Mean arrival and spread of the register clock pins
# The latency of a register, as sign-off's SDC procedures take it, is midway between its early and late arrival;
# macros are left out.
lassign [::clock_arrival::measure core_clk] clock_name register_pins means
puts $summary [format "mean core_clk arrival at the registers %.1f ps" [mean_clock_arrival core_clk]]

# Macro clock pins, midway latency
foreach macro $macros {
  set pin [get_pins [get_full_name $macro]/clk]
  set latency [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]
  puts $summary [format "macro clock %s %.1f ps" [get_full_name $pin] \
    [sta::time_sta_ui [lindex [dict values $latency] 0]]]
}

# Clock gate group of each register: the gate whose output reaches its clock pin through buffers, or none
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return free_running
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return "driven by $master"
    }
    set net [[lindex [lmap input [$inst getITerms] {
      expr {[$input isInputSignal] ? $input : [continue]}
    }] 0] getNet]
  }
  return free_running
}

set latencies [open $out/register_clock.tsv w]
puts $latencies "latency_ps\tgroup\tpin"
set groups {}
dict for {pin corners} $register_pins {
  set latency [sta::time_sta_ui [lindex [dict values $corners] 0]]
  set group [gate_of [sta::sta_to_db_pin $pin]]
  dict lappend groups $group $latency
  dict lappend groups all $latency
  puts $latencies [format "%.1f\t%s\t%s" $latency $group [get_full_name $pin]]
}
close $latencies

set spread [open $out/clock_groups.tsv w]
puts $spread "group\tregisters\tmin_ps\tmean_ps\tmax_ps"
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  puts $spread [format "%s\t%d\t%.1f\t%.1f\t%.1f" $group [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
close $spread

# Cells and area by kind
set block [ord::get_db_block]
set square_microns [expr {[$block getDbUnitsPerMicron] ** 2}]
proc area_of {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::square_microns}]
}
proc kind_of {inst} {
  set leaf [lindex [split [$inst getName] /] end]
  foreach {pattern kind} {
    core_clk_trunk_* clock_trunk clock_delay_* clock_delay clock_reach_* clock_reach clock_tap_* clock_tap
    clkbuf_* clock_buffer hold_mend_* hold_mend hold* hold_repair
  } {
    if {[string match $pattern $leaf]} {
      return $kind
    }
  }
  return ""
}
set kind_count {}
set kind_area {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set filler_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [area_of $master]
  switch [$master getType] {
    CORE_SPACER { set filler_area [expr {$filler_area + $area}]; continue }
    CORE_WELLTAP { set tap_area [expr {$tap_area + $area}]; continue }
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set kind [kind_of $inst]
  if {$kind ne ""} {
    set key [list $kind [$master getName]]
    dict incr kind_count $key
    dict set kind_area $key [expr {([dict exists $kind_area $key] ? [dict get $kind_area $key] : 0.0) + $area}]
  }
}
set buffers [open $out/buffers.tsv w]
puts $buffers "kind\tmaster\tcount\tarea_um2"
foreach key [lsort [dict keys $kind_count]] {
  puts $buffers [format "%s\t%s\t%d\t%.3f" {*}$key [dict get $kind_count $key] [dict get $kind_area $key]]
}
close $buffers

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $square_microns}]
puts $summary [format "standard cells %.1f um2, taps %.1f um2, macros %.1f um2, fill and decap %.1f um2" \
  $cell_area $tap_area $macro_area $filler_area]
puts $summary [format "core %.1f um2, utilization %.3f%%, headroom to 56%% %.1f um2" $core_area \
  [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] \
  [expr {0.56 * $core_area - $cell_area - $tap_area - $macro_area}]]

# Areas of the cells that the fixes would add
foreach name {SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx4_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L BUFx2_ASAP7_75t_L
    BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_L AND3x1_ASAP7_75t_L
    AO21x1_ASAP7_75t_L AO22x1_ASAP7_75t_L OR3x2_ASAP7_75t_L INVx2_ASAP7_75t_L} {
  set master [[ord::get_db] findMaster $name]
  if {$master ne "NULL"} {
    puts $summary [format "LEF area %s %.5f um2" $name [area_of $master]]
  }
}
close $summary
