# PARTITION BUDGETS AGAINST FLAT TIMING
# Compares, port by port, the worst slack through each partition port in the
# partition alone under its committed budgets with the same in each copy of
# the flat tile, at the corner that binds each side: setup at the slow
# corner, hold at the fast one. The inputs are the tables of the budget
# sessions (flow/tcl/partition_budgets.tcl): the tile's from
# make partition-budgets, the partition's from a session with the committed
# budgets files.
#
# A port whose partition-alone slack exceeds the worst copy's flat slack less
# the margin is optimistic: the partition could close against its budget and
# still miss flat. Any such port fails the check. The pessimism, the other
# way, is reported per port group and copy; it is not a failure, since the
# partition's port limits (a floor on every -max and a ceiling of 0 on every
# -min delay) make a budget more pessimistic than the tile needs by design.
#
# tclsh partition_budgets_check.tcl TILE_DIR ALONE_DIR MODE MARGIN_PS REPORT
set tile_dir [lindex $argv 0]
set alone_dir [lindex $argv 1]
set mode [lindex $argv 2]
set margin [lindex $argv 3]
set report_file [lindex $argv 4]

if {![string is double -strict $margin] || $margin < 0} {
  error "margin not given or not understood: '$margin'"
}

# Half a picosecond covers the rounding of each delay to whole picoseconds.
set rounding 0.5

proc lines {file} {
  if {![file readable $file] || [file size $file] == 0} {
    error "missing input $file"
  }
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  return [split $text \n]
}

# Worst slack over each port's load pins: dict {copy port bound} -> slack.
proc read_slacks {file} {
  set result [dict create]
  set count 0
  foreach line [lines $file] {
    set fields [split $line \t]
    set kind [lindex $fields 0]
    if {$kind eq "clock"} continue
    if {$kind ne "port" || [llength $fields] != 9} {
      error "$file: line not understood: $line"
    }
    lassign $fields - copy port direction leaf what bound value slack
    incr count
    if {$slack eq "none"} continue
    if {![string is double -strict $slack]} {
      error "$file: slack not understood: $line"
    }
    set key [list $copy $port $bound]
    if {![dict exists $result $key] || $slack < [dict get $result $key]} {
      dict set result $key $slack
    }
  }
  if {$count == 0} {
    error "$file holds no port"
  }
  return $result
}

set groups {
  broadcast     {bc_valid bc_first bc_data[*]}
  configuration {cfg_valid cfg_addr[*] cfg_data[*]}
  reset         {rst_n}
  credit        {res_credit}
  result        {res_valid res_last res_data[*] coset_idle coset_error}
  scan_in       {scan_in[*]}
  scan_out      {scan_out[*]}
}
proc group_of {port} {
  foreach {group patterns} $::groups {
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
        return $group
      }
    }
  }
  error "port $port is in no group"
}

set copies {u_coset0 u_coset1 u_coset2 u_coset3}
set optimistic {}
set compared 0
set table [dict create]
foreach {corner bound check} {slow max setup fast min hold} {
  set flat [read_slacks $tile_dir/afft_tile_${mode}_$corner.tsv]
  set alone [read_slacks $alone_dir/afft_coset_${mode}_$corner.tsv]
  dict for {key flat_slack} $flat {
    lassign $key copy port side
    if {$side ne $bound} continue
    set alone_key [list afft_coset $port $bound]
    if {![dict exists $alone $alone_key]} {
      error "$port is timed in $copy but not in the partition alone ($mode, $check)"
    }
    set gap [expr {[dict get $alone $alone_key] - $flat_slack}]
    incr compared
    dict lappend table [list [group_of $port] $check $copy] $gap
    if {$gap > -$margin + $rounding} {
      lappend optimistic [format "%s %s %s: partition alone %.1f ps, flat %.1f ps" \
        $check $copy $port [dict get $alone $alone_key] $flat_slack]
    }
  }
}
if {$compared == 0} {
  error "no port compared in $mode"
}

set out [open $report_file w]
puts $out "Partition alone (committed budgets) minus flat slack, $mode mode, lowest..highest per port group and copy (ps)."
puts $out "Setup at the slow corner, hold at the fast corner. A port fails above -$margin ps (the budgets' margin) + $rounding ps."
puts $out [format "%-14s %-5s %16s %16s %16s %16s" group check {*}$copies]
foreach {group patterns} $groups {
  foreach check {setup hold} {
    set cells {}
    foreach copy $copies {
      set key [list $group $check $copy]
      if {[dict exists $table $key]} {
        set gaps [dict get $table $key]
        lappend cells [format "%7.1f..%7.1f" [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
      } else {
        lappend cells "-"
      }
    }
    puts $out [format "%-14s %-5s %16s %16s %16s %16s" $group $check {*}$cells]
  }
}
puts $out ""
puts $out "$compared port and copy pairs compared, [llength $optimistic] optimistic"
foreach line [lrange $optimistic 0 49] {
  puts $out "  $line"
}
if {[llength $optimistic] > 50} {
  puts $out "  ... [expr {[llength $optimistic] - 50}] more"
}
set verdict [expr {[llength $optimistic] ? "FAIL" : "PASS"}]
puts $out "BUDGET CHECK $mode: $verdict"
close $out
puts "BUDGET CHECK $mode: $verdict, $compared compared, [llength $optimistic] optimistic ($report_file)"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
