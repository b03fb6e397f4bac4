# Pin sides by interface: the input stream west and the output stream east on M4, all other ports south on M5

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc macro_box {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$name/*" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 931 "No macro under $name."
}

set west_ports [ports_matching {s_axis_*}]
set east_ports [ports_matching {m_axis_*}]
set south_ports [ports_matching {apb_* irq_done scan_* test_mode core_rst_n}]
set sided [concat $west_ports $east_ports $south_ports core_clk]
set unsided {}
foreach name [ports_matching {*}] {
  if {[lsearch -exact $sided $name] < 0} {
    lappend unsided $name
  }
}
if {[llength $unsided] > 0} {
  utl::error FLW 930 "Ports without a side: $unsided"
}

set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $east_ports -region right:*
set_io_pin_constraint -pin_names $south_ports -region bottom:*

# The core clock enters under the middle of the spine, where the root gate sits
set spine_left [ord::dbu_to_microns [[macro_box u_tile_c] xMax]]
set spine_right [ord::dbu_to_microns [[macro_box u_tile_w1] xMin]]
set spine_middle [expr {($spine_left + $spine_right) / 2}]
set_io_pin_constraint -pin_names core_clk -region [format "bottom:%.2f-%.2f" [expr {$spine_middle - 2}] [expr {$spine_middle + 2}]]
