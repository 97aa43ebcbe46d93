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
exit $missed
