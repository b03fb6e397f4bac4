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
