# VIEW MARGINS
# write_timing_model sets the SDC's derates aside and times every input at
# 0 ps slew, so a level that reads the view judges its paths into the block
# better than flat timing does: at SS by 18 to 100 ps (median 37.7 ps) over
# the 1,340 partition input pins of runs T10 and P11, at FF by 15.5 to 75 ps.
# Of the median path's gap, 25.5 ps came from the derates and 13.2 ps from
# the input slew.
#
# view_margins measures, for each input pin and each data edge, the worst
# setup and hold slack from that pin twice in the session that wrote the
# view: as the view sees it (derates unset, 0 ps input slew) and as flat
# timing does (the SDC's derates, and for setup the input slew given). The difference,
# where it is positive, is the part of the block's own timing that the view
# leaves out; view_patch adds it to the view's setup or hold constraint at
# that pin and edge. A pin whose view has a constraint but whose slack could
# not be measured stops the stage.
#
# The clock pin keeps 0 ps slew in both measurements; the view's clock-to-
# output arcs take the upper level's cell derates as they stand, so outputs
# get no margin.

# Worst slack of the given kind (max: setup, min: hold) from each port and
# edge: dict port -> edge -> kind -> slack in ps.
proc view_slacks {ports kind {result {}}} {
  foreach port $ports {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set worst ""
      foreach end [find_timing_paths -${edge}_from $port -path_delay $kind \
                     -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::format_time [$end slack] 4]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne ""} {
        dict set result $name $edge $kind $worst
      }
    }
  }
  return $result
}

# Clock pin of each constrained pin in a Liberty view: dict pin -> clock pin.
proc view_related {raw} {
  set stream [open $raw r]
  set related [dict create]
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> clock_pin]} {
      set last $clock_pin
    } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_rising\s*;} $line]} {
      dict set related $pin $last
    }
  }
  close $stream
  return $related
}

# Measure the margins; leaves the derates unset and the inputs at 0 ps slew.
# Setup is measured at the given input slew; hold at 0 ps, since a slower
# input edge only delays the data and so helps hold, and the view's 0 ps is
# the bound. Returns dict port -> {setup|hold} -> {rise|fall} -> margin in ps.
proc view_margins {slew_ps related} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $sources} continue
    lappend ports $port
  }
  if {![llength $sources] || ![llength $ports]} {
    error "view margins: no clock source or no data input found"
  }
  # The SDC's input delays count from the mean clock arrival at the block's
  # registers (a reference pin inside the block), whose late derate would be
  # charged to the block here although the upper level launches the data
  # from its own registers. Each timed input is timed from its own clock's
  # ideal edge instead, so that only the block's own paths differ between
  # the sessions. An input with no clock of its own (an asynchronous reset
  # under set_max_delay) is timed from the clock of its view constraint.
  # Inputs with no timed path keep no margin.
  set timed {}
  foreach port $ports {
    set clock ""
    foreach end [find_timing_paths -from $port -path_delay min_max \
                   -group_path_count 1 -endpoint_path_count 1] {
      set start [get_property $end startpoint_clock]
      if {$start ne "" && $start ne "NULL"} {
        set clock $start
        break
      }
    }
    set name [get_full_name $port]
    if {$clock eq "" && [dict exists $related $name]} {
      foreach candidate [all_clocks] {
        foreach source [get_property $candidate sources] {
          if {[get_full_name $source] eq [dict get $related $name]} {
            set clock $candidate
          }
        }
      }
    }
    if {$clock eq ""} continue
    set_input_delay 0 -clock $clock $port
    lappend timed $port
  }
  set ports $timed
  if {![llength $ports]} {
    error "view margins: no timed data input"
  }
  set_input_transition $slew_ps $ports
  set flat [view_slacks $ports max]
  set_input_transition 0 $ports
  set flat [view_slacks $ports min $flat]
  unset_timing_derate
  set view [view_slacks $ports max]
  set view [view_slacks $ports min $view]
  set margins [dict create]
  foreach port $ports {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach kind {max min} check {setup hold} {
        set known [expr {[dict exists $flat $name $edge $kind] + [dict exists $view $name $edge $kind]}]
        if {$known == 1} {
          error "view margins: $name $edge $kind timed in one session only"
        }
        if {$known == 0} continue
        set gap [expr {[dict get $view $name $edge $kind] - [dict get $flat $name $edge $kind]}]
        dict set margins $name $check $edge [expr {max(0.0, $gap)}]
      }
    }
  }
  return $margins
}

# Copy a Liberty view, adding each pin's margin to its setup_rising and
# hold_rising constraints. Returns the number of values changed. A constraint
# whose values are not written on one line stops the stage.
proc view_patch {raw patched margins} {
  set in [open $raw r]
  set out [open $patched w]
  set pin ""
  set check ""
  set edge ""
  set changed 0
  set unmeasured {}
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} {
      set pin $name
      set check ""
      set edge ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set check ""
      set edge ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      if {[catch {dict get {setup_rising setup hold_rising hold} $type} check]} {
        set check ""
      }
    } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> which]} {
      set edge $which
    } elseif {$check ne "" && $edge ne "" && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head numbers tail]} {
      if {![dict exists $margins $pin $check $edge]} {
        lappend unmeasured "$pin $check $edge"
      } else {
        set add [dict get $margins $pin $check $edge]
        set values [lmap value [split $numbers ,] {
          format %.5f [expr {[string trim $value] + $add}]
        }]
        set line "$head[join $values {, }]$tail"
        incr changed
      }
      set edge ""
    } elseif {$check ne "" && $edge ne "" && [regexp {^\s*values\(} $line]} {
      # A table split over several lines would otherwise pass unpatched.
      close $in
      close $out
      error "view margins: values of $pin $check $edge not on one line: [string trim $line]"
    }
    puts $out $line
  }
  close $in
  close $out
  if {[llength $unmeasured]} {
    error "view margins: no measurement for [llength $unmeasured] constraints, first [lindex $unmeasured 0]"
  }
  return $changed
}

# A table of the margins beside the view, for the record.
proc view_margins_write {file margins corner slew_ps} {
  set stream [open $file w]
  puts $stream "# Generated by flow/tcl/view_margins.tcl at the $corner corner with $slew_ps ps input slew."
  puts $stream "# pin setup_rise setup_fall hold_rise hold_fall (ps)"
  dict for {pin by_check} $margins {
    set row [list $pin]
    foreach check {setup hold} {
      foreach edge {rise fall} {
        lappend row [expr {[dict exists $by_check $check $edge] ? [format %.2f [dict get $by_check $check $edge]] : "-"}]
      }
    }
    puts $stream [join $row " "]
  }
  close $stream
}
