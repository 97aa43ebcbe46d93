# UTILIZATION
# Rows exclude macros and their halos, so cell area over row area is the
# standard-cell utilization that the outline is sized for. Taps count as cells.
proc report_utilization {report tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
  }
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      incr cells
    }
  }
  set line [format "%s cells %d, cell area %.1f um2 (taps included), row area %.1f um2, utilization %.1f%%" \
    $tag $cells $cell_area $row_area [expr {100 * $cell_area / $row_area}]]
  puts $line
  puts $report $line
  return $cell_area
}

# CLOCK INSERTION
# Late arrival at every flop and memory clock pin on clk, measured from the
# level's clock port, after the port's own driver. Spread of those arrivals is the skew the tile budgets.
# At the tile the partitions' clock pins are left out, since their sinks lie
# inside, and flat timing measures them.
proc report_insertion {report tag} {
  sta::worst_slack_cmd max
  set sinks [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "afft_coset"} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  foreach pin [get_pins -hierarchical {*/rclk */wclk */clk}] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  # The SDC's driver on the clock port stands for the tile's trunk, so its
  # delay is taken off: arrivals count from the earliest pin on the port's net.
  set origin {}
  foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {$origin eq "" || $arrival < $origin} {
      set origin $arrival
    }
  }
  set arrivals {}
  dict for {name pin} $sinks {
    lappend arrivals [list [expr {[get_property $pin arrival_max_rise] - $origin}] $name]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set total 0.0
  foreach entry $arrivals {
    set total [expr {$total + [lindex $entry 0]}]
  }
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set lines [list \
    [format "%s insertion at the slow corner over %d sinks: min %.1f ps, max %.1f ps, mean %.1f ps, spread %.1f ps" \
      $tag [llength $arrivals] $earliest $latest [expr {$total / [llength $arrivals]}] [expr {$latest - $earliest}]] \
    [format "%s   earliest %s, latest %s" $tag $earliest_pin $latest_pin]]
  foreach name [lsort [dict keys $sinks]] {
    if {[string match fake* [get_property [get_cells -of_objects [dict get $sinks $name]] ref_name]]} {
      lappend lines [format "%s   memory %s %.1f ps" $tag $name [expr {[get_property [dict get $sinks $name] arrival_max_rise] - $origin}]]
    }
  }
  foreach line $lines {
    puts $line
    puts $report $line
  }
}

# WORST SLACK
# Setup is read at the slow corner and hold at the fast one.
proc report_slack {report tag} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set line [format "%s setup WNS %.1f ps TNS %.1f ps (slow), hold WNS %.1f ps TNS %.1f ps (fast)" $tag \
    [sta::format_time [sta::worst_slack_scene $slow max] 3] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 3] \
    [sta::format_time [sta::worst_slack_scene $fast min] 3] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $fast min] 3]]
  puts $line
  puts $report $line
}

# WORST PATHS
proc write_paths {file_name} {
  report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} > $file_name
  report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} >> $file_name
  report_clock_skew -setup -scenes slow >> $file_name
  report_clock_skew -hold -scenes fast >> $file_name
}
