source [file join [file dirname [info script]] flat_design.tcl]
set mode $::env(FLAT_MODE)

# CONSTRAINTS
# The tile's own SDC as the sign-off run reads it, with the tree built and
# the port budgets counted from the mean arrival over every register of the
# flat tile.
set ::clock_tree_built 1
read_sdc [require $::env(FLAT_SDC)]

# Once the SDC has asked for an arrival, the timer keeps each net's reduced
# model, so the extraction is read again after it.
if {$parasitics} {
  read_parasitics
}

# PATH REPORTS
file mkdir $::env(FLAT_HANDOFF)
set stem $::env(FLAT_HANDOFF)/afft_tile_flat_${mode}_$corner
set paths $::env(FLAT_PATHS)
report_checks -path_delay max -group_path_count $paths -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count $paths -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $stem.hold.rpt

# WORST AND TOTAL SLACK
# A check with no path at all counts as a miss, because it means that a clock
# did not reach the registers.
set lines {}
set missed 0
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-6} {
    lappend lines [format "%-5s %-7s %-5s  no path timed" $mode $corner $check]
    set missed 1
    continue
  }
  set total [sta::total_negative_slack_cmd $side]
  set failing [sta::endpoint_violation_count $side]
  set verdict [expr {$worst < 0 ? "FAIL" : "pass"}]
  if {$worst < 0} {
    set missed 1
  }
  lappend lines [format "%-5s %-7s %-5s  WNS %9.1f ps  TNS %12.1f ps  %6d endpoints failing  %s" \
    $mode $corner $check [sta::format_time $worst 1] [sta::format_time $total 1] $failing $verdict]
}

set summary [open $::env(FLAT_DIR)/timing_${mode}_$corner.txt w]
foreach line $lines {
  puts "FLAT $line"
  puts $summary $line
}
close $summary

# HAND-OFF REPORTS
# Worst paths of each part of the flat tile. A section that cannot be
# produced fails the session, even when the verdict above passed.
set detail $::env(FLAT_DETAIL)
set broken {}

# OpenSTA crashes on the is_clock property of a hierarchical pin, so the
# clock pin is left out by name.
proc pins_of {instance direction} {
  set found {}
  foreach pin [get_pins -quiet $instance/*] {
    if {[get_property $pin direction] eq $direction && [get_full_name $pin] ne "$instance/clk"} {
      lappend found $pin
    }
  }
  if {![llength $found]} {
    error "$instance has no $direction pins"
  }
  return $found
}

# Registers and register files of each copy
set copy_cells [dict create]
foreach cell [concat [all_registers -cells] \
                [get_cells -hierarchical -filter {ref_name =~ fakeram* || ref_name =~ fakeregfile*}]] {
  if {[regexp {^(u_coset\d)/} [get_full_name $cell] -> copy]} {
    dict lappend copy_cells $copy $cell
  }
}

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set sensor [get_cells -quiet u_sensor]
if {![llength $sensor]} {
  error "u_sensor not found"
}

# Each section: report file, title, path filter, and the reason when the SDC
# leaves the hold side without paths.
set sections [list \
  ports "inputs to registers" [list -from $inputs] "" \
  ports "registers to outputs" [list -to $outputs] "" \
  sensor "sensor request, APB registers to u_sensor" [list -to $sensor] "" \
  sensor "sensor result, u_sensor to APB registers" [list -from $sensor] "" \
  crossings "clk to pclk" [list -from [get_clocks clk] -to [get_clocks pclk]] "the SDC has no hold check between asynchronous clocks" \
  crossings "pclk to clk" [list -from [get_clocks pclk] -to [get_clocks clk]] "the SDC has no hold check between asynchronous clocks"]
foreach copy {u_coset0 u_coset1 u_coset2 u_coset3} {
  if {![dict exists $copy_cells $copy]} {
    error "$copy has no registers"
  }
  set registers [dict get $copy_cells $copy]
  lappend sections \
    $copy "into $copy" [list -through [pins_of $copy input]] "" \
    $copy "out of $copy" [list -through [pins_of $copy output]] "" \
    $copy "inside $copy" [list -from $registers -to $registers] ""
}

proc write_paths {file ends format} {
  set options [list -format $format -digits 1 -fields {slew cap fanout input_pin}]
  sta::parse_report_path_options report_checks options full 0
  sta::redirect_file_append_begin $file
  try {
    sta::report_path_ends $ends
  } finally {
    sta::redirect_file_end
  }
}

set table {}
foreach {file title filter unchecked} $sections {
  set report $stem.$file.rpt
  if {![info exists started($report)]} {
    set started($report) 1
    set channel [open $report w]
    puts $channel "Flat timing of afft_tile, $mode mode, $corner corner, $file"
    close $channel
  }
  set row [list $title]
  foreach {check side} {setup max hold min} {
    set result [catch {
      set ends [find_timing_paths -path_delay $side -group_path_count $paths -endpoint_path_count 1 \
                  -sort_by_slack {*}$filter]
      set channel [open $report a]
      puts $channel "\n[string toupper "$title, $check"]"
      if {![llength $ends]} {
        if {$side eq "min" && $unchecked ne ""} {
          puts $channel "No path: $unchecked."
          close $channel
          lappend row "no check" ""
          continue
        }
        close $channel
        error "no $check path"
      }
      set worst [[lindex $ends 0] slack]
      set failing 0
      foreach end $ends {
        if {[$end slack] < 0} {
          incr failing
        }
      }
      puts $channel "[llength $ends] worst endpoints, $failing failing, the first [expr {min($detail, [llength $ends])}] in full"
      close $channel
      write_paths $report $ends end
      write_paths $report [lrange $ends 0 [expr {$detail - 1}]] full_clock_expanded
      lappend row [sta::format_time $worst 1] \
        [expr {$failing == [llength $ends] ? "$failing+" : $failing}]
    } message]
    if {$result == 1} {
      lappend broken "$title $check: $message"
      lappend row "missing" ""
    }
  }
  lappend table $row
}

# Summary per path group of the SDC, then per section
set channel [open $stem.summary.rpt w]
puts $channel "Flat timing of afft_tile, $mode mode, $corner corner, with u_coset0 to u_coset3"
puts $channel "tile netlist $::env(FLAT_TILE_NETLIST), parasitics $::env(FLAT_TILE_PARASITICS)"
puts $channel "partition netlist $::env(FLAT_COSET_NETLIST), parasitics $::env(FLAT_COSET_PARASITICS)"
puts $channel ""
foreach line $lines {
  puts $channel $line
}
puts $channel "\nPATH GROUPS"
puts $channel [format "%-22s %-6s %10s %12s %9s" group check "WNS (ps)" "TNS (ps)" failing]
foreach group [lsort [sta::path_group_names]] {
  set group_rows {}
  set timed 0
  foreach {check side} {setup max hold min} {
    # Each search frees the path ends of the one before, so the slack is
    # read at once.
    set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
      lappend group_rows [format "%-22s %-6s %10s" $group $check "no path"]
      continue
    }
    incr timed
    set worst [[lindex $ends 0] slack]
    set total 0.0
    set failing 0
    if {$worst < 0} {
      foreach end [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1000000 \
                     -endpoint_path_count 1 -slack_max 0] {
        if {[$end slack] < 0} {
          set total [expr {$total + [$end slack]}]
          incr failing
        }
      }
    }
    lappend group_rows [format "%-22s %-6s %10s %12s %9d" $group $check [sta::format_time $worst 1] \
      [sta::format_time $total 1] $failing]
  }
  if {$timed} {
    puts $channel [join $group_rows \n]
  }
}
puts $channel "\nSECTIONS (worst slack in ps and failing endpoints among the $paths worst; + means at least)"
puts $channel [format "%-46s %10s %8s %10s %8s" section "setup" failing "hold" failing]
foreach row $table {
  puts $channel [format "%-46s %10s %8s %10s %8s" {*}$row]
}
foreach problem $broken {
  puts $channel "MISSING $problem"
}
close $channel

if {[llength $broken]} {
  foreach problem $broken {
    puts "FLAT report section missing: $problem"
  }
  set summary [open $::env(FLAT_DIR)/timing_${mode}_$corner.txt a]
  puts $summary [format "%-5s %-7s reports  %d sections not produced  FAIL" $mode $corner [llength $broken]]
  close $summary
  exit 1
}
exit $missed
