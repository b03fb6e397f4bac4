# Scan flops in place of the plain flops, on the floorplan

# This runs in a session of its own that reads no SDC. In a session with constraints, an exception that names a
# register would lose it when the instance is replaced, whereas the flow's SDC finds the new one by the same name.
read_db $::env(RESULTS_DIR)/2_1_floorplan.odb

# Every DFFHQN becomes the SDFH of the same drive and Vt. SE takes scan_en, and SI loops back to the flop's own
# QN until the chains are stitched, which loads QN as a chain will and needs no tie cells.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

foreach inst $plain_flops {
  set name [$inst getName]
  set scan_name [string map {DFFHQN SDFH} [[$inst getMaster] getName]]
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan twin $scan_name for $name."
  }
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $output
}

utl::info FLW 902 "Swapped [llength $plain_flops] flops for scan flops."
write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
