set directory [lindex $argv 0]
set mode [lindex $argv 1]
set target [lindex $argv 2]
set origin [lindex $argv 3]

# The partition's sign-off port entries ask for at least 550 ps of outside
# delay (300 ps on the configuration ports) and at most 0 ps of hold delay on
# every port, so a tile figure is never allowed below the first or above the
# second.
set max_floors {configuration 300}
set default_max_floor 550
set min_ceiling 0

# Each figure leaves the partition alone this much less slack than the worst
# copy reads flat, at the corner that binds its side (ps).
set margin [lindex $argv 4]
if {![string is double -strict $margin] || $margin < 0} {
  error "margin not given or not understood: '$margin'"
}

proc require {file} {
  if {![file readable $file] || [file size $file] == 0} {
    error "missing input $file"
  }
  return $file
}

proc lines {file} {
  set channel [open [require $file]]
  set text [string trim [read $channel]]
  close $channel
  return [split $text \n]
}

# PORT DELAYS OF THE PARTITION SESSION
foreach corner {slow fast} {
  foreach line [lines $directory/afft_coset_${mode}_$corner.sdc] {
    if {![regexp {^set_(input|output)_delay (\S+) .*-(min|max) .*\[get_ports (?:\{([^\}]+)\}|([^\s\]]+))\]$} $line -> direction value bound braced plain]} continue
    set port [expr {$braced ne "" ? $braced : $plain}]
    set old($port,$bound) $value
  }
}

# MEASUREMENTS
# clock: mean register arrival of the partition alone and of each copy,
# early (min) and late (max). port: the arrival at an input's first load or
# the required time at an output's driver, and the worst slack on clk of the
# paths through that pin. The slow sessions measure the late side (setup),
# the fast ones the early side (hold).
foreach level {afft_coset afft_tile} {
  foreach corner {slow fast} {
    foreach line [lines $directory/${level}_${mode}_$corner.tsv] {
      set fields [split $line \t]
      if {[lindex $fields 0] eq "clock"} {
        lassign $fields - copy bound value
        set clock($corner,$copy,$bound) $value
      } else {
        lassign $fields - copy port direction leaf what bound value slack
        if {$slack eq ""} {
          error "$level $mode $corner: no slack for $copy $port"
        }
        set time($copy,$port,$bound) $value
        # The worst slack over the port's load pins.
        if {![info exists slacks($copy,$port,$bound)] || $slacks($copy,$port,$bound) eq "none"} {
          set slacks($copy,$port,$bound) $slack
        } elseif {$slack ne "none"} {
          set slacks($copy,$port,$bound) [expr {min($slacks($copy,$port,$bound), $slack)}]
        }
        set directions($port) $direction
      }
    }
  }
}
set copies {u_coset0 u_coset1 u_coset2 u_coset3}
foreach copy [concat afft_coset $copies] {
  foreach corner {slow fast} {
    foreach bound {min max} {
      if {![info exists clock($corner,$copy,$bound)]} {
        error "$copy has no clock arrival in $mode at the $corner corner"
      }
    }
  }
}

# PORT FIGURES
# Each copy's figure moves the partition's present delay by the difference
# between the worst slack through the port in the partition alone and in the
# flat tile, plus the margin: a -max delay up, a -min delay down, by as much
# as the partition alone reads more slack than the copy. Both clock paths,
# the cells on either side of the pin as built and the derates are inside
# each slack, so a copy clocked early or late needs no term of its own. A
# time read at the pin would leave out the cell on either side of it: the
# partition alone drives its inputs with a BUFx4 and loads its outputs with
# 10 fF, and in the tile an input arrives with its tile net's slower edge
# and an output drives only its tile net. The -max figures come from the
# slow corner, the -min figures from the fast one.
#
# The figure from arrival times (tile against partition alone, each from its
# own mean register arrival; the generator's method up to release 1.1) is
# reported beside it.
set reference {input,max min input,min max output,max max output,min min}
foreach port [lsort -dictionary [array names directions]] {
  set direction $directions($port)
  foreach bound {max min} {
    if {![info exists old($port,$bound)]} {
      error "the partition SDC sets no -$bound delay on $port in $mode"
    }
    set edge [dict get $reference $direction,$bound]
    set corner [dict get {max slow min fast} $bound]
    set alone $time(afft_coset,$port,$bound)
    set alone_slack $slacks(afft_coset,$port,$bound)
    set worst ""
    set worst_copy ""
    set by_time ""
    foreach copy $copies {
      set flat_slack $slacks($copy,$port,$bound)
      if {$flat_slack eq "none"} continue
      if {$alone_slack eq "none"} {
        error "$port has slack in $copy but not in the partition alone ($mode, $bound)"
      }
      set move [expr {$alone_slack - $flat_slack + $margin}]
      set figure [expr {$bound eq "max" ? $old($port,$bound) + $move : $old($port,$bound) - $move}]
      if {$worst eq "" || ($bound eq "max" ? $figure > $worst : $figure < $worst)} {
        set worst $figure
        set worst_copy $copy
      }
      set flat $time($copy,$port,$bound)
      if {$flat ne "none" && $alone ne "none"} {
        set shift [expr {($flat - $clock($corner,$copy,$edge)) - ($alone - $clock($corner,afft_coset,$edge))}]
        set timed [expr {$direction eq "input" ? $old($port,$bound) + $shift : $old($port,$bound) - $shift}]
        if {$by_time eq "" || ($bound eq "max" ? $timed > $by_time : $timed < $by_time)} {
          set by_time $timed
        }
      }
    }
    set figures($port,$bound) [list $worst $worst_copy]
    set time_figures($port,$bound) $by_time
  }
}

# GROUPS
# Ports of one interface share one figure, the worst of the group.
set groups {
  broadcast    input  {bc_valid bc_first bc_data[*]}
  configuration input {cfg_valid cfg_addr[*] cfg_data[*]}
  reset        input  {rst_n}
  credit       input  {res_credit}
  result       output {res_valid res_last res_data[*] coset_idle coset_error}
  scan_in      input  {scan_in[*]}
  scan_out     output {scan_out[*]}
}
set titles {
  broadcast "Broadcast" configuration "Configuration" reset "Reset" credit "Result credit"
  result "Result and status" scan_in "Scan chain inputs" scan_out "Scan chain outputs"
}

set report [open $directory/budgets_$mode.txt w]
puts $report "# Port figures from slack (flat tile, worst copy, against the partition alone), margin [format %.1f $margin] ps;"
puts $report "# by_time: the worst figure from arrival times at the pin, for comparison."
puts $report [format "%-14s %-4s %8s %10s %-9s %-16s %8s %8s %-5s %8s" group side old tile copy port budget spread lines by_time]
set body {}
foreach {group direction patterns} $groups {
  set members {}
  foreach port [lsort -dictionary [array names directions]] {
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
        lappend members $port
        break
      }
    }
  }
  if {![llength $members]} {
    error "group $group matches no port"
  }
  lappend body "" "# [dict get $titles $group]"
  set max_floor [expr {[dict exists $max_floors $group] ? [dict get $max_floors $group] : $default_max_floor}]
  foreach bound {max min} {
    set worst ""
    set low ""
    set high ""
    set olds {}
    set timed ""
    foreach port $members {
      lassign $figures($port,$bound) figure copy
      lappend olds $old($port,$bound)
      set each $time_figures($port,$bound)
      if {$each ne "" && ($timed eq "" || ($bound eq "max" ? $each > $timed : $each < $timed))} {
        set timed $each
      }
      if {$figure eq ""} continue
      set low [expr {$low eq "" ? $figure : min($low, $figure)}]
      set high [expr {$high eq "" ? $figure : max($high, $figure)}]
      if {$worst eq "" || ($bound eq "max" ? $figure > [lindex $worst 0] : $figure < [lindex $worst 0])} {
        set worst [list $figure $copy $port]
      }
    }
    set previous [tcl::mathfunc::$bound {*}$olds]

    # A group that no copy times keeps its present delay, since the tile sets
    # it no limit in this mode.
    if {$worst eq ""} {
      set budget $previous
      set worst [list "" untimed -]
      set spread -
    } elseif {$bound eq "max"} {
      set budget [expr {max(int(ceil([lindex $worst 0] - 1e-6)), $max_floor)}]
      set spread [format %.1f [expr {$high - $low}]]
    } else {
      set budget [expr {min(int(floor([lindex $worst 0] + 1e-6)), $min_ceiling)}]
      set spread [format %.1f [expr {$high - $low}]]
    }
    set budget [format %.0f $budget]
    set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]

    # A bus whose bits differ by more than 10 ps gets one delay per port, so
    # that the slowest bit does not set the budget of every other.
    set policy group
    if {$spread ne "-" && $spread > 10 && ($bound eq "max" ? $high > $max_floor : $low < $min_ceiling)} {
      set policy port
      foreach port $members {
        set figure [lindex $figures($port,$bound) 0]
        if {$figure eq ""} {
          set each $old($port,$bound)
        } elseif {$bound eq "max"} {
          set each [expr {max(int(ceil($figure - 1e-6)), $max_floor)}]
        } else {
          set each [expr {min(int(floor($figure + 1e-6)), $min_ceiling)}]
        }
        lappend body "$command {*}\$core -$bound [format %.0f $each] \[get_ports {$port}\]"
      }
    } else {
      lappend body "$command {*}\$core -$bound $budget \[get_ports {$patterns}\]"
    }
    lassign $worst figure copy port
    puts $report [format "%-14s %-4s %8.0f %10s %-9s %-16s %8s %8s %-5s %8s" $group $bound $previous \
      [expr {$figure eq "" ? "-" : [format %.1f $figure]}] $copy $port $budget $spread $policy \
      [expr {$timed eq "" ? "-" : [format %.1f $timed]}]]
  }
}
close $report

# BUDGETS FILE
set output [open $target.new w]
puts $output "# Generated by flow/tcl/partition_budgets_write.tcl (make partition-budgets) from $origin."
puts $output "# Do not edit. Delays in ps from the partition's mean register arrival, mode $mode."
puts $output "# Each figure leaves the partition alone [format %.1f $margin] ps less slack than the worst copy"
puts $output "# reads flat (setup at the slow corner, hold at the fast one), except where the"
puts $output "# partition's port limits bind ($default_max_floor ps, [dict get $max_floors configuration] ps on configuration, for -max; $min_ceiling ps for -min)."
puts $output [join $body \n]
close $output
file rename -force $target.new $target
puts "BUDGET $mode: $target written"
