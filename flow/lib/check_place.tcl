# Placed database against its constraints, macros and supplies; any finding fails the run

source $::env(SCRIPTS_DIR)/util.tcl
read_db [file join $::env(RESULTS_DIR) $::env(CHECK_DB)]
source $::env(PLATFORM_TCL)

# Libraries
# A condition on the ICG's falling-only arc disables its default arc when SE is held at 1, so in shift mode OpenSTA
# would pass no rising edge and leave every register behind a gate untimed. We read a copy of the sequential
# libraries without that condition, as sign-off does.
file mkdir $::env(OBJECTS_DIR)/liberty
foreach library $::env(LIB_FILES) {
  if {[string match *_SEQ_*.lib $library]} {
    set stream [open $library]
    set text [read $stream]
    close $stream
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set library $::env(OBJECTS_DIR)/liberty/[file tail $library]
    set stream [open $library w]
    puts -nonewline $stream $text
    close $stream
  }
  read_liberty $library
}
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set findings {}

proc finding {text} {
  global findings
  lappend findings $text
  puts "FAIL $text"
}

# Constraints as sign-off reads them, or as the flow times them
if {$::env(CHECK_VIEW) eq "signoff"} {
  unset -nocomplain ::env(FLOW_FREE_TEST_PORTS)
}
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {STA-[0-9]+.*(not found|no valid|ignored|unknown)} $line]} {
    finding "SDC: $line"
  }
}

# Unconstrained endpoints, unclocked registers, ports without delays, loops
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
  finding "check_setup: [lindex [split $setup_log "\n"] 0]"
}

# Macros: placed, in R0 or MY, on the manufacturing grid, inside the core, and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    finding "macro $name is not placed"
    continue
  }
  if {[$inst getOrient] ni {R0 MY}} {
    finding "macro $name is in [$inst getOrient], not R0 or MY"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    finding "macro $name at ($x, $y) is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    finding "macro $name lies outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      finding "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Supplies: every supply pin on its net, and each net one connected grid with block pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      finding "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# Before detailed placement the cells are not on rows yet, so the grid check then leaves unfixed cells out
set grid_options {}
if {[info exists ::env(CHECK_UNLEGALIZED)]} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL" || [llength [[$block findNet $net] getBTerms]] == 0} {
    finding "supply $net has no block pin"
    continue
  }
  utl::teeStringBegin
  set connected [check_power_grid -net $net {*}$grid_options]
  set grid_log [utl::teeStringEnd]
  if {!$connected || [regexp {(WARNING|ERROR) PSM-[0-9]+[^\n]*} $grid_log message]} {
    finding "supply $net: check_power_grid reports [expr {$connected ? $message : {a break}}]"
  }
}

if {[llength $findings] > 0} {
  utl::error FLW 937 "[llength $findings] findings in $::env(CHECK_DB) with [file tail $::env(CHECK_SDC)] ($::env(CHECK_VIEW))."
}
utl::info FLW 938 "$::env(CHECK_DB) with [file tail $::env(CHECK_SDC)] ($::env(CHECK_VIEW)): constraints, macros and supplies clean."
