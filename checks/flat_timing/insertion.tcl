source [file join [file dirname [info script]] flat_design.tcl]

# CONSTRAINTS
# Insertion counts from the clk port, so the SDC's driving cell, which stands
# for the clock source outside the tile, is left off.
set ::env(SDC_OMIT_DRIVERS) 1
set ::clock_tree_built 1
read_sdc [require $::env(FLAT_SDC)]

# Once the SDC has asked for an arrival, the timer keeps each net's reduced
# model, so the extraction is read again after it.
if {$parasitics} {
  read_parasitics
}

# SINKS
# Every flop on clk, and every clock pin of the tile's SRAMs and of the
# partitions' register files.
set sinks [dict create]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set memories [get_cells -hierarchical -filter {ref_name =~ fakeram* || ref_name =~ fakeregfile*}]
foreach pin [get_pins -of_objects $memories -filter {is_clock == 1}] {
  dict set sinks [get_full_name $pin] $pin
}
if {[dict size $sinks] == 0} {
  error "clk reaches no register"
}

# LATE ARRIVALS
set arrivals {}
set unclocked {}
dict for {name pin} $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked $name
  } else {
    lappend arrivals [list $arrival $name]
  }
}
set arrivals [lsort -real -index 0 $arrivals]

# FIGURES
proc figures {arrivals} {
  set total 0.0
  foreach entry $arrivals {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set earliest [lindex $arrivals 0 0]
  set latest [lindex $arrivals end 0]
  return [list $earliest $latest [expr {$total / [llength $arrivals]}] [expr {$latest - $earliest}]]
}

set lines {}
if {[llength $arrivals]} {
  lassign [figures $arrivals] earliest latest mean spread
  set verdict [expr {$latest > $::env(FLAT_INSERTION_MAX_PS) || $spread > $::env(FLAT_SKEW_MAX_PS) ? "FAIL" : "pass"}]
  lappend lines [format "insertion %-7s %6d sinks  min %6.1f ps  max %6.1f ps  mean %6.1f ps  spread %6.1f ps  (limits %s and %s ps)  %s" \
    $corner [llength $arrivals] $earliest $latest $mean $spread \
    $::env(FLAT_INSERTION_MAX_PS) $::env(FLAT_SKEW_MAX_PS) $verdict]
  lappend lines [format "insertion %-7s earliest %s" $corner [lindex $arrivals 0 1]]
  lappend lines [format "insertion %-7s latest   %s" $corner [lindex $arrivals end 1]]
} else {
  set verdict FAIL
}
if {[llength $unclocked]} {
  set verdict FAIL
  lappend lines [format "insertion %-7s %d sinks not reached by clk, first %s  FAIL" \
    $corner [llength $unclocked] [lrange $unclocked 0 4]]
}

# Spread inside each level, to tell a late partition from a late branch
set groups [dict create]
foreach entry $arrivals {
  set group [expr {[regexp {^(u_coset\d)/} [lindex $entry 1] -> copy] ? $copy : "tile"}]
  dict lappend groups $group $entry
}
foreach group [lsort [dict keys $groups]] {
  lassign [figures [dict get $groups $group]] group_earliest group_latest group_mean group_spread
  lappend lines [format "insertion %-7s   %-8s %6d sinks  min %6.1f ps  max %6.1f ps  mean %6.1f ps  spread %6.1f ps" \
    $corner $group [llength [dict get $groups $group]] $group_earliest $group_latest $group_mean $group_spread]
}

# REPORTS
set summary [open $::env(FLAT_DIR)/insertion_$corner.txt w]
foreach line $lines {
  puts "FLAT $line"
  puts $summary $line
}
close $summary

set listing [open $::env(FLAT_DIR)/insertion_${corner}_sinks.txt w]
foreach entry $arrivals {
  puts $listing [format "%8.1f %s" {*}$entry]
}
foreach pin $unclocked {
  puts $listing [format "%8s %s" none $pin]
}
close $listing
exit [expr {$verdict eq "FAIL"}]
