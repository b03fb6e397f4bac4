# Hold endpoints that repair_timing leaves behind
# repair_timing -hold can stop on a few endpoints and report RSZ-0064 while it keeps buffering others; on the
# scan inputs between the datapath and the egress bank it left -61 ps after the tree. Each endpoint still under
# the margin at any corner gets a chain of BUFx2 ahead of its pin, sized from its slack, as long as its setup
# slack covers the added delay (25 ps a buffer at SS). The buffers are placed beside the endpoint and made by odb, since insert_buffer
# stops in this hierarchical database.

proc mend_hold {margin_ps {label mend}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set step_ps 10.0
  set setup_per_step_ps 25.0
  set mended 0
  set skipped {}
  set ends [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max [expr {$margin_ps * 1e-12}]]
  # The path ends go stale at the next timing query, so they are read out first
  set found {}
  foreach end $ends {
    set pin [$end pin]
    set name [get_full_name $pin]
    if {![dict exists $found $name]} {
      dict set found $name [list $pin [sta::time_sta_ui [$end slack]] [sta::sta_to_db_pin $pin]]
    }
  }
  dict for {name entry} $found {
    lassign $entry pin hold_ps iterm
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set steps [expr {int(ceil(($margin_ps - $hold_ps) / $step_ps))}]
    set setup_ps [get_property $pin slack_max]
    set allowed [expr {int(floor($setup_ps / $setup_per_step_ps))}]
    if {$allowed < $steps} {
      lappend skipped [format "%s hold %.1f ps, setup %.1f ps, %d of %d buffers" $name $hold_ps $setup_ps \
        [expr {max(0, $allowed)}] $steps]
      set steps $allowed
    }
    set inst [$iterm getInst]
    set box [$inst getBBox]
    for {set i 0} {$i < $steps} {incr i} {
      set index [incr ::mend_hold_count]
      set buffer [odb::dbInst_create $block $master "hold_mend_$index"]
      set output [odb::dbNet_create $block "hold_mend_${index}_net"]
      set net [$iterm getNet]
      $iterm disconnect
      $iterm connect $output
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
    }
    if {$steps > 0} {
      incr mended
    }
  }
  utl::info FLW 958 "$label: $mended hold endpoints under $margin_ps ps mended by odb, [llength $skipped] held short\
    by their setup slack[expr {[llength $skipped] ? ":\n[join $skipped \n]" : "."}]"
  return $mended
}
set ::mend_hold_count 0
