# Picture of the routed layout: macros, and the cells coloured by unit and kind

read_db $::env(RESULTS_DIR)/$::env(PICTURE_DB)
set block [ord::get_db_block]

# Highlight groups, in the order of the GUI's colours
set kinds {
  clock_tree     "clock buffers and gates"
  hold           "hold buffers"
  datapath       "butterfly units"
  shuffle        "operand and result shuffles"
  stream         "ingress and egress"
  twiddle        "twiddle ports and selects"
  control        "sequencer, job control, APB and resets"
  other          "repair buffers and glue"
}
proc kind_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return clock_tree
  }
  if {[regexp {^(BUF|INV|HB)} $master]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return clock_tree
      }
    }
    if {[string match hold* [lindex [split $name /] end]]} {
      return hold
    }
  }
  switch -glob -- $name {
    g_unit* { return datapath }
    u_operand_shuffle/* - u_result_shuffle/* { return shuffle }
    u_ingress/* - u_egress/* { return stream }
    u_twiddle* - u_port_twiddle* { return twiddle }
    u_sequencer/* - u_job_control/* - u_apb* - u_core_reset/* - u_gate_* - scan_lockup* { return control }
  }
  return other
}

set group_of {}
set index 0
foreach {kind label} $kinds {
  dict set group_of $kind $index
  incr index
}
set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  dict lappend members [kind_of $inst] [$inst getName]
}
foreach {kind label} $kinds {
  puts [format "%-12s %-42s %6d cells, highlight group %d" $kind $label \
    [expr {[dict exists $members $kind] ? [llength [dict get $members $kind]] : 0}] [dict get $group_of $kind]]
}

# Highlighting works only once the GUI runs
set picture {
  dict for {kind names} $::members {
    set group [dict get $::group_of $kind]
    foreach name $names {
      gui::highlight_inst $name $group
    }
  }
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.3 $::env(PICTURE_FILE)
}
gui::show $picture false
