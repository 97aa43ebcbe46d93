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
set memory_pins [dict create]
foreach pin [get_pins -of_objects $memories -filter {is_clock == 1}] {
  dict set sinks [get_full_name $pin] $pin
  dict set memory_pins [get_full_name $pin] 1
}
if {[dict size $sinks] == 0} {
  error "clk reaches no register"
}

# A register that neither clock reaches has no arrival, so it is counted as
# a sink that clk does not reach.
set on_pclk [dict create]
foreach pin [all_registers -clock pclk -edge_triggered -clock_pins] {
  dict set on_pclk [get_full_name $pin] 1
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {![dict exists $sinks $name] && ![dict exists $on_pclk $name]} {
    dict set sinks $name $pin
  }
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

# HAND-OFF REPORT
# Insertion and spread per sink group: the tile's registers by unit, its
# SRAMs, and each partition copy's registers and register files. A group
# that cannot be measured fails the session.
set broken {}
set sink_groups [dict create]
foreach entry $arrivals {
  set name [lindex $entry 1]
  set memory [dict exists $memory_pins $name]
  if {[regexp {^(u_coset\d)/} $name -> copy]} {
    set group [expr {$memory ? "$copy register files" : "$copy registers"}]
  } elseif {$memory} {
    set group "tile SRAMs"
  } else {
    set units {}
    foreach part [split [lindex [split $name /] 0] .] {
      if {![regexp {^u_\w+$} $part]} {
        break
      }
      lappend units $part
    }
    set group [expr {[llength $units] ? "tile [join $units .]" : "tile, outside any unit"}]
  }
  dict lappend sink_groups $group $entry
}
foreach group {"tile SRAMs" "u_coset0 registers" "u_coset0 register files" "u_coset1 registers"
               "u_coset1 register files" "u_coset2 registers" "u_coset2 register files"
               "u_coset3 registers" "u_coset3 register files"} {
  if {![dict exists $sink_groups $group]} {
    lappend broken "no sinks in $group"
  }
}

# Clock entry of each copy, read at the first cell that its clk pin drives
set entries {}
foreach copy {u_coset0 u_coset1 u_coset2 u_coset3} {
  set loads [get_pins -quiet -of_objects [get_nets -quiet $copy/clk] -filter {direction == input}]
  set timed 0
  set latest {}
  foreach pin $loads {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      incr timed
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
        set load [get_full_name $pin]
      }
    }
  }
  if {!$timed} {
    lappend broken "no clock arrival inside $copy/clk"
    continue
  }
  lappend entries [format "%-8s %3d loads of clk, latest %6.1f ps at %s" $copy $timed $latest $load]
}

set report [open $::env(FLAT_HANDOFF)/afft_tile_flat_insertion_$corner.rpt w]
puts $report "Flat clock insertion of afft_tile from the clk port, $corner corner"
puts $report "tile netlist $::env(FLAT_TILE_NETLIST), parasitics $::env(FLAT_TILE_PARASITICS)"
puts $report "partition netlist $::env(FLAT_COSET_NETLIST), parasitics $::env(FLAT_COSET_PARASITICS)"
puts $report ""
foreach line $lines {
  puts $report $line
}
puts $report "\nSINK GROUPS (latest rising arrival at each clock pin, ps)"
puts $report [format "%-34s %6s %7s %7s %7s %7s  %s" group sinks min max mean spread "earliest / latest sink"]
foreach group [lsort [dict keys $sink_groups]] {
  set members [dict get $sink_groups $group]
  lassign [figures $members] group_earliest group_latest group_mean group_spread
  puts $report [format "%-34s %6d %7.1f %7.1f %7.1f %7.1f  %s" $group [llength $members] \
    $group_earliest $group_latest $group_mean $group_spread [lindex $members 0 1]]
  puts $report [format "%-34s %6s %7s %7s %7s %7s  %s" "" "" "" "" "" "" [lindex $members end 1]]
}
puts $report "\nPARTITION CLOCK ENTRY"
foreach line $entries {
  puts $report $line
}
foreach problem $broken {
  puts $report "MISSING $problem"
}
close $report

if {[llength $broken]} {
  foreach problem $broken {
    puts "FLAT report section missing: $problem"
  }
  set summary [open $::env(FLAT_DIR)/insertion_$corner.txt a]
  puts $summary [format "insertion %-7s report  %d sections not produced  FAIL" $corner [llength $broken]]
  close $summary
  exit 1
}
exit [expr {$verdict eq "FAIL"}]
