# The builder's delay chains
# The tree builder gives the gates one tree and the ungated registers another, and balances the two with chains
# of delay buffers that it places wherever its topology puts them: over the macros, the legalizer moved them up
# to 80 um and the routed macro clocks came 110 ps later than estimated (R05). Each one's loads go back to the net
# that feeds it, and the groups are balanced later beside their heads.
proc remove_builder_delays {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [lindex [split [$inst getName] /] end]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach load [loads $output] {
      $load disconnect
      $load connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  utl::info FLW 968 "Removed $removed delay buffers of the tree builder."
}

# The builder's dummy loads
# The builder hangs cells that drive nothing on its leaf nets (clkload*), so that its leaves see equal loads. This
# tree balances the groups itself, after the builder, so they only load the tree: on the variant's first routed
# 1.125 GHz layout they were 309 cells of 42.9 um2, 0.32% of the core's free area, against a routed utilization of
# 55.43% where release 1.6 aims at 55.4%, and each of their inputs switched with the clock.
proc remove_dummy_loads {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkload* [$inst getName]] || [output_net $inst] ne "NULL"} continue
    odb::dbInst_destroy $inst
    incr removed
  }
  utl::info FLW 936 "Removed $removed dummy loads of the tree builder."
}

# Macro clock pins
# A gate drives its macro's clock pin alone, and an ICGx2 left 79 ps of slew there at TT against sign-off's
# 60 ps: each macro clock pin gets a clock buffer beside its gate, before the groups are balanced.
proc buffer_macro_clocks {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getName] ne "clk"} continue
      set gate [driver_inst $net]
      set buffer [delay_ahead $iterm BUFx12f_ASAP7_75t_L]
      set box [$gate getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
    }
  }
}
