# Placed timing at the slow corner, the worst paths, and pictures of the placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB) 3_place.sdc
estimate_parasitics -placement

set report [open $::env(TIMING_FILE) w]
puts $report "Placed timing of $::env(REPORT_DB) at $::env(CORNER) ($::env(VOLTAGE) V, $::env(TEMPERATURE)), placement parasitics"
puts $report ""

# Slack by clock
# A path end found earlier is freed by the next search, so each is read at once.
foreach clock {core_clk apb_pclk} {
  set worst [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -path_group $clock] 0] slack]
  set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -path_group $clock -slack_max 0]]
  puts $report [format "%-9s worst setup slack %8.1f ps, endpoints failing %d" $clock $worst $failing]
}
puts $report [format "design    worst setup slack %8.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report ""

# Worst paths, one for each endpoint
puts $report [format "%8s %6s  %-58s %s" slack stages startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  set stages 0
  foreach point [lrange [get_property $path points] 1 end] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr stages
    }
  }
  puts $report [format "%8.1f %6d  %-58s %s" [get_property $path slack] $stages \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

# The worst path in full
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(TIMING_FILE).path
exec cat $::env(TIMING_FILE).path >> $::env(TIMING_FILE)
file delete $::env(TIMING_FILE).path
puts [exec cat $::env(TIMING_FILE)]

# Pictures: the placement, and the estimated routing congestion
set picture {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -resolution 0.5 $::env(PICTURE_FILE)
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -resolution 0.5 [file rootname $::env(PICTURE_FILE)]_congestion.png
}
gui::show $picture false
