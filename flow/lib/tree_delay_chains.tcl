# Delay chains of the clock tree, by what each chain drives

read_db $::env(MISS_ODB)
set block [ord::get_db_block]

# The cell at the end of a chain of BUFx2 delay buffers
proc chain_end {inst} {
  while {1} {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    set next [lindex $loads 0]
    if {[llength $loads] == 1 && [string match clock_delay_* [$next getName]]
        && [[$next getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
      set inst $next
      continue
    }
    return [list [llength $loads] $next]
  }
}

# The gate below a chain's end, through buffers of one load each, or the first cell with several loads
proc head_of {inst} {
  while {![string match ICG* [[$inst getMaster] getName]]} {
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set loads [lmap iterm [[$output getNet] getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
    }]
    if {[llength $loads] != 1} {
      return "[$inst getName] ([llength $loads] loads)"
    }
    set inst [lindex $loads 0]
  }
  return [$inst getName]
}

set chains {}
foreach inst [$block getInsts] {
  if {![string match clock_delay_* [$inst getName]] || [[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_L"} continue
  lassign [chain_end $inst] count last
  set master [[$last getMaster] getName]
  set what [expr {[string match ICG* $master] ? "gate [$last getName]" :
    [string match clock_delay_* [$last getName]] ? "port register leaf driver" : "head [head_of $last]"}]
  dict incr chains $what
}
foreach what [lsort [dict keys $chains]] {
  puts [format "%4d BUFx2 delay buffers ahead of %s" [dict get $chains $what] $what]
}

# Strong delay cells by what they drive
set drivers {}
foreach inst [$block getInsts] {
  if {![string match clock_delay_* [$inst getName]] || [[$inst getMaster] getName] ne "BUFx12f_ASAP7_75t_L"} continue
  set macro 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set macro 1
    }
  }
  dict incr drivers [expr {$macro ? "a macro clock pin" : "registers"}]
}
foreach what [lsort [dict keys $drivers]] {
  puts [format "%4d BUFx12f delay cells driving %s" [dict get $drivers $what] $what]
}
