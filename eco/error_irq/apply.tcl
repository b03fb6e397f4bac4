# Functional ECO on the released routed database: the error interrupt's two registers and their added logic are
# put into the netlist, placed in free sites beside the APB registers with every released cell locked, stitched
# into two scan chains, and routed with every untouched net held.

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
set stem $::env(RUN_LOG_NAME_STEM)
set mode eco
set empty [file join $::env(RESULTS_DIR) eco_empty.sdc]
close [open $empty w]
load_design $::env(ECO_INPUT) eco_empty.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir [file dirname [info script]]
source [file join $eco_dir ../../flow/lib/eco_hold.tcl]

proc fail {message} {
  utl::error FLW 990 "ECO: $message"
}

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# Released state
remove_fillers
set places_before {}
set wired_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set wired_before [$net getName] 1
  }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Lookups
# A register is found by its name up to the '$' that synthesis appends; names keep their escaped brackets.
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first {$} $name]
  if {$cut > 0 && [[$inst getMaster] getType] eq "CORE" && [$inst findITerm QN] ne "NULL"} {
    dict set registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    fail "no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc named_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

# An input port's net after its input and hold buffers, where the released logic reads it
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {HB*} [[$inst getMaster] getName]]} break
    set net [pin_net $inst Y]
  }
  return $net
}

# New registers
# Their names are those that the resynthesized netlist gives them in the APB register module, so that the
# equivalence check pairs them.
proc module_registers {netlist} {
  set text [read_text $netlist]
  set start [string first "module \\apb_registers\$" $text]
  set end [string first endmodule $text $start]
  if {$start < 0 || $end < 0} {
    fail "no APB register module in $netlist"
  }
  set names {}
  foreach {match name} [regexp -all -inline {\n\s*DFF\w+\s+\\?(\S+)\s+\(} [string range $text $start $end]] {
    lappend names $name
  }
  return $names
}

set released_names [module_registers $::env(RELEASED_NETLIST)]
set added_names {}
foreach name [module_registers $::env(ECO_NETLIST)] {
  if {$name ni $released_names} {
    lappend added_names $name
  }
}
set irq_status [register u_apb_registers/irq_status]
set irq_enable [register u_apb_registers/irq_enable]
set flop_master [$irq_status getMaster]
set new_flops {}
foreach {key near} [list irq_error $irq_status irq_error_enable $irq_enable] {
  set found [lsearch -all -inline -regexp $added_names "^${key}\\$"]
  if {[llength $found] != 1} {
    fail "the resynthesized netlist has [llength $found] new registers named $key (new: $added_names)"
  }
  set inst [odb::dbInst_create $block $flop_master u_apb_registers/[lindex $found 0]]
  dict set new_flops $key [list $inst $near]
  dict set registers u_apb_registers/$key $inst
}
if {[llength $added_names] != 2} {
  fail "the resynthesized netlist has [llength $added_names] new registers, not 2: $added_names"
}

# Each new flop's QN gets a net of its own, and its clock and scan enable come from the released register that
# it sits beside
dict for {key value} $new_flops {
  lassign $value inst near
  set qn [odb::dbNet_create $block u_apb_registers/${key}_n]
  [$inst findITerm QN] connect $qn
  [$inst findITerm CLK] connect [pin_net $near CLK]
  [$inst findITerm SE] connect [pin_net $near SE]
}

# Added logic
# Each input of the mapped module names the net of the released design that it reads.
set sources [dict create \
  psel [port_net apb_psel] \
  penable [port_net apb_penable] \
  pwrite [port_net apb_pwrite] \
  pstrb_0 [port_net {apb_pstrb[0]}] \
  pwdata_1 [port_net {apb_pwdata[1]}] \
  pready_n [pin_net [register u_apb_registers/apb_pready] QN] \
  port_enable [named_net apb_port_enable] \
  rst_n [named_net apb_rst_n] \
  busy_n [pin_net [register u_apb_registers/busy] QN] \
  pending_n [pin_net [register u_apb_registers/pending] QN] \
  job_done_seen [named_net u_apb_registers/job_done_seen] \
  core_ready_seen [named_net u_apb_registers/core_ready_seen] \
  irq_error_n [pin_net [register u_apb_registers/irq_error] QN] \
  irq_error_enable_n [pin_net [register u_apb_registers/irq_error_enable] QN] \
  irq_done_next_released [pin_net [register u_apb_registers/irq_done] D] \
  prdata_1_next_released [pin_net [register {u_apb_registers/apb_prdata\[1\]}] D]]
for {set bit 0} {$bit < 12} {incr bit} {
  dict set sources "paddr\[$bit\]" [port_net "apb_paddr\[$bit\]"]
}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set sources "job_done_error_n\[$bit\]" [pin_net [register "u_job_control/job_done_error\\\[$bit\\\]"] QN]
}

# Outputs drive these D pins, which leave their released nets first
set sinks [dict create \
  irq_error_next [[register u_apb_registers/irq_error] findITerm D] \
  irq_error_enable_next [[register u_apb_registers/irq_error_enable] findITerm D] \
  irq_done_next [[register u_apb_registers/irq_done] findITerm D] \
  prdata_1_next [[register {u_apb_registers/apb_prdata\[1\]}] findITerm D]]
dict for {name iterm} $sinks {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
}

set text [read_text $::env(ADDED_NETLIST)]
set added_cells {}
set local_nets {}
set cell_index 0
foreach {match master_name instance connections} [regexp -all -inline \
    {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s+\(([^;]*)\);} $text] {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master u_apb_registers/eco_error_irq_$cell_index]
  incr cell_index
  lappend added_cells $inst
  foreach {match pin signal} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $connections] {
    set signal [string trim $signal]
    if {[dict exists $sources $signal]} {
      set net [dict get $sources $signal]
    } elseif {[dict exists $sinks $signal] && ![dict exists $local_nets $signal]} {
      set net [odb::dbNet_create $block u_apb_registers/eco_error_irq_$signal]
      [dict get $sinks $signal] connect $net
      dict set local_nets $signal $net
    } elseif {[dict exists $local_nets $signal]} {
      set net [dict get $local_nets $signal]
    } elseif {[regexp {^_\d+_$} $signal]} {
      set net [odb::dbNet_create $block u_apb_registers/eco_error_irq_net[string trim $signal _]]
      dict set local_nets $signal $net
    } else {
      fail "added logic pin $instance.$pin reads $signal, which names no net"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$master_name has no pin $pin"
    }
    $iterm connect $net
  }
}
if {[regexp {\n\s*assign\s} $text]} {
  fail "the added logic's netlist has an assign, which this script does not take"
}
dict for {name iterm} $sinks {
  if {[$iterm getNet] eq "NULL"} {
    fail "no cell of the added logic drives $name"
  }
}
utl::info FLW 991 "ECO: [llength $added_cells] cells of added logic and [dict size $new_flops] registers."

# Scan
# Chains hold 391 or 392 flops. The first new register goes into chain 10 between two of its APB flops, and the
# second starts a core clock chain of 391.
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc distance {a b} {
  lassign $a x1 y1
  lassign $b x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set chains {}
set chain_lines [split [string trim [read_text $::env(CHAINS_INPUT)]] \n]
foreach line $chain_lines {
  if {[string match {#*} $line]} continue
  lassign [split $line \t] chain position kind name clock
  dict lappend chains $chain [list $kind $name $clock]
}

proc chain_flops {entries} {
  return [llength [lsearch -all -index 0 $entries flop]]
}

# Chain 10, between two APB flops that follow each other
lassign [dict get $new_flops irq_error] first_flop near
set spot [location $near]
set best ""
set entries [dict get $chains 10]
for {set index 0} {$index < [llength $entries] - 1} {incr index} {
  lassign [lindex $entries $index] kind_a name_a clock_a
  lassign [lindex $entries [expr {$index + 1}]] kind_b name_b clock_b
  if {$kind_a ne "flop" || $kind_b ne "flop" || $clock_a ne "apb_pclk" || $clock_b ne "apb_pclk"} continue
  set a [$block findInst $name_a]
  set b [$block findInst $name_b]
  set cost [expr {[distance [location $a] $spot] + [distance $spot [location $b]] \
    - [distance [location $a] [location $b]]}]
  if {$best eq "" || $cost < [lindex $best 0]} {
    set best [list $cost $index $a $b]
  }
}
if {$best eq ""} {
  fail "chain 10 has no two APB flops in a row"
}
lassign $best cost index a b
if {[[$b findITerm SI] getNet] ne [pin_net $a QN]} {
  fail "[$b getName]/SI is not on [$a getName]/QN as the chain file says"
}
[$b findITerm SI] disconnect
[$b findITerm SI] connect [pin_net $first_flop QN]
[$first_flop findITerm SI] connect [pin_net $a QN]
dict set chains 10 [linsert $entries [expr {$index + 1}] [list flop [$first_flop getName] apb_pclk]]
utl::info FLW 992 "ECO: [$first_flop getName] goes into chain 10 after [$a getName]."

# A core chain of 391 whose scan_in port and first flop lie nearest. The new register starts it, and a lockup
# latch on its clock follows, as in chain 10, so that the chain still ends on a core flop and the step from the APB
# clock to the core clock holds its bit for half a shift cycle.
lassign [dict get $new_flops irq_error_enable] second_flop near
set spot [location $near]
set best ""
dict for {chain entries} $chains {
  if {$chain == 10 || [chain_flops $entries] != 391} continue
  if {[llength [lsearch -all -index 2 -not $entries core_clk]] > 0} continue
  set first [$block findInst [lindex $entries 0 1]]
  set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set cost [expr {[distance [list [$box xMin] [$box yMin]] $spot] + [distance $spot [location $first]]}]
  if {$best eq "" || $cost < [lindex $best 0]} {
    set best [list $cost $chain $first]
  }
}
lassign $best cost chain first
set scan_input [$first findITerm SI]
set head [$scan_input getNet]
$scan_input disconnect
[$second_flop findITerm SI] connect $head
set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] scan_lockup_${chain}_0]
[$latch findITerm D] connect [pin_net $second_flop QN]
[$latch findITerm CLK] connect [pin_net $second_flop CLK]
set latch_q [odb::dbNet_create $block scan_lockup_${chain}_0_q]
[$latch findITerm Q] connect $latch_q
$scan_input connect $latch_q
dict set chains $chain [linsert [dict get $chains $chain] 0 [list flop [$second_flop getName] apb_pclk] \
  [list lockup [$latch getName] apb_pclk]]
utl::info FLW 993 "ECO: [$second_flop getName] and [$latch getName] start chain $chain before [$first getName]."

set stream [open $::env(CHAINS_OUTPUT) w]
puts $stream [lindex $chain_lines 0]
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach entry [dict get $chains $chain] {
    lassign $entry kind name clock
    puts $stream [join [list $chain $position $kind $name $clock] \t]
    incr position
  }
}
close $stream

# Placement
# Each new cell starts at the mean place of the released cells on its nets, and the detailed placer moves it to
# free sites nearby while every released cell is locked. Nets of more than 20 pins (reset, scan enable, clock)
# are left out of the mean, since their cells spread over the APB block and beyond.
set new_cells [concat $added_cells [lmap {key value} $new_flops {lindex $value 0}] [list $latch]]
foreach inst $new_cells {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 20} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[dict exists $places_before [$other_inst getName]]} {
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    lassign [$irq_status getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $places_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  utl::info FLW 994 [format "ECO: %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Routing
# Nets on a new cell's pins and nets whose pins changed lose their wires, and the router takes them with every
# other routed net held (eco_hold.tcl).
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name value} $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
set untouched_lost {}
dict for {name value} $wired_before {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && ![dict exists $touched $name]} {
    lappend untouched_lost $name
  }
}
utl::info FLW 995 "ECO: [dict size $touched] nets touched, [llength $untouched_lost] untouched nets lost their wires."

set cell_zones {}
set pin_zones {}
foreach inst $new_cells {
  set box [$inst getBBox]
  add_zone cell_zones [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    add_zone pin_zones [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
# A clock net is always held by eco_hold.tcl, but the new cells stand on free sites that a tree wire on M1 or M2
# may cross: on the first try a held M2 wire of a core_clk leaf net shorted the scan enable pin of the new
# IRQ_STATUS.ERROR register, and no marker round could move it. Such clock nets are routed again here.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  $path_itr begin [$net getWire]
  set crossing 0
  while {!$crossing && [$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      set zones [expr {$level <= 1 ? "cell_zones" : $level == 2 ? "pin_zones" : ""}]
      if {$zones ne "" && [in_zone $zones [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        set crossing 1
        break
      }
    }
  }
  if {$crossing} {
    lappend clock_nets [$net getName]
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 989 "ECO: [llength $clock_nets] clock nets cross a new cell on M1 or M2 and are routed again: $clock_nets"

set ::routed_now {}
set violations [hold_and_route route]
if {$violations > 0} {
  fail "the detailed route left $violations violations"
}
if {![design_is_routed]} {
  fail "the route left unrouted nets"
}
set stream [open [file join $::env(RESULTS_DIR) ${stem}_routed.txt] w]
puts $stream [dict keys $::routed_now]
close $stream
utl::info FLW 996 "ECO: [dict size $::routed_now] nets routed."

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
source [file join $eco_dir ../../flow/lib/connect_supplies.tcl]
orfs_write_db [file join $::env(RESULTS_DIR) $::env(ECO_OUTPUT)]
