# FAR SINKS ON CLOCK LEAVES
# The tree builder draws the tile's leaf clusters by the regions of its
# H-tree, and a leaf can hold one flop far from the rest. In run T7 the leaf
# clknet_4_10__leaf_u_stream_out.g_coset[1].g_entry[1].entry_clk drove three
# flops within 6 um and a fourth 45 um away. Its routed wire was 135 um, and
# that flop read 120 ps of clock slew at the slow corner and was among the
# latest in the tile. Such a flop is moved to the nearest leaf that has the
# same clock source (the first cell above the leaf that is not a buffer: a
# clock gate, or the clock port) and about the same arrival, so that its
# clock keeps its gate and its depth in the tree.
#
# far_um: a sink farther than this from its leaf buffer is far.
# only: names of the leaf nets whose far sinks may move; empty for all.
# Returns the number of sinks moved, and leaves the names of the buffers that
# drive the leaves changed in ::regrouped_buffers, and of those that took a
# sink in ::regrouped_targets. Needs the timer with parasitics estimated or
# read.

# The first cell above a clock net that is not a buffer, or the port.
proc clock_leaf_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "port"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc regroup_far_sinks {far_um {only {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far [expr {$far_um * $dbu}]
  # A leaf takes at most this many sinks, and leaves whose earliest sinks
  # lie within this window count as the same depth. In run T7 the leaves of
  # one gate spread over 26 ps once routed, and the far flop's nearest other
  # leaf was 18.5 ps earlier than its own, against 38 ps that its own wire
  # added.
  set max_sinks 24
  set window 25.0

  # Leaves: nets that a buffer drives and only flop clock pins load
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict lappend sinks [$net getName] [list $iterm [get_property $pin arrival_max_rise]]
    }
  }
  set leaves [dict create]
  dict for {name entries} $sinks {
    set net [[lindex $entries 0 0] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set inputs 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    if {$inputs != [llength $entries]} {
      continue
    }
    set arrivals [lmap entry $entries {
      set arrival [lindex $entry 1]
      if {$arrival < -1e9 || $arrival > 1e9} continue
      set arrival
    }]
    if {![llength $arrivals]} {
      continue
    }
    dict set leaves $name [dict create net $net point [inst_centre [$driver getInst]] \
      source [clock_leaf_source $net] arrival [tcl::mathfunc::min {*}$arrivals] \
      count [llength $entries] sinks [lmap entry $entries {lindex $entry 0}]]
  }

  set moved 0
  set ::regrouped_buffers {}
  set ::regrouped_targets {}
  dict for {name leaf} $leaves {
    if {[llength $only] && $name ni $only} {
      continue
    }
    lassign [dict get $leaf point] buffer_x buffer_y
    foreach iterm [dict get $leaf sinks] {
      if {[dict get $leaves $name count] < 2} {
        break
      }
      lassign [inst_centre [$iterm getInst]] x y
      set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
      if {$distance <= $far} {
        continue
      }
      set best {}
      set best_distance [expr {min($far, $distance / 2.0)}]
      dict for {other candidate} $leaves {
        if {$other eq $name || [dict get $candidate source] ne [dict get $leaf source] ||
            [dict get $candidate count] >= $max_sinks ||
            abs([dict get $candidate arrival] - [dict get $leaf arrival]) > $window} {
          continue
        }
        lassign [dict get $candidate point] other_x other_y
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best eq ""} {
        continue
      }
      $iterm disconnect
      $iterm connect [dict get $leaves $best net]
      foreach leaf_name [list $name $best] {
        lappend ::regrouped_buffers [[[[dict get $leaves $leaf_name net] getFirstOutput] getInst] getName]
      }
      lappend ::regrouped_targets [lindex $::regrouped_buffers end]
      dict set leaves $best count [expr {[dict get $leaves $best count] + 1}]
      dict set leaves $name count [expr {[dict get $leaves $name count] - 1}]
      puts [format "CLOCK LEAF %s moved from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
        $name [expr {$distance / $dbu}] $best [expr {$best_distance / $dbu}]]
      incr moved
    }
  }
  set ::regrouped_buffers [lsort -unique $::regrouped_buffers]
  set ::regrouped_targets [lsort -unique $::regrouped_targets]
  puts "CLOCK LEAF $moved far sinks moved to a nearer leaf of their clock source, [dict size $leaves] leaves"
  return $moved
}
