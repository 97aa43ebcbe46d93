read_db $::env(BUILD_DIR)/place.odb
source [file dirname [info script]]/setup.tcl
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set mode $::env(MODE)

# WORST SLACK BY CORNER
# Clocks are still ideal, so hold is shown only as a guide to the repair to
# come after the tree.
set report [open $build_dir/place_timing.txt a]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set line [format "%-5s %-4s  setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $mode $corner \
    [sta::format_time [sta::worst_slack_scene $scene max] 3] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 3] \
    [sta::format_time [sta::worst_slack_scene $scene min] 3]]
  puts "PLACE $line"
  puts $report $line
}

# WORST ENDPOINTS
# Paths come per path group, so the five worst of all groups are picked here.
if {$mode eq "func"} {
  set worst {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1] {
    lappend worst [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  puts $report "func slow  five worst setup endpoints (slack, startpoint, endpoint):"
  foreach entry [lrange [lsort -real -index 0 $worst] 0 4] {
    lassign $entry slack startpoint endpoint
    set line [format "  %8.1f ps  %s  ->  %s" $slack $startpoint $endpoint]
    puts "PLACE $line"
    puts $report $line
  }
  report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout}
}
close $report
stage_done place_timing_$mode
