# Holds a placed level to its floorplan and scan targets. Run in OpenROAD with
# LEVEL and BUILD_DIR set (DB may name another database). Prints one line per
# check and exits non-zero on any failure.

set level $::env(LEVEL)
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$::env(BUILD_DIR)/place.odb"}]
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc check {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc on_grid {value pitch} {
  return [expr {$value % $pitch == 0}]
}

# Synchronizer rule, the same pattern that the scan swap uses
set setup [open [file dirname [info script]]/../flow/tcl/setup.tcl]
regexp -line {^set synchronizer_pattern (.*)$} [read $setup] -> pattern_text
close $setup
set synchronizer_pattern [lindex $pattern_text 0]

# TARGETS
set grid [expr {round(0.192 * $dbu)}]
switch $level {
  afft_coset {
    set top_layer M6
    set chain_plan {clk {0 1 2 3}}
    # Placement before the clock tree and hold repair, which add 8 to 12% of
    # cell area on the way to 48% final
    set utilization_band {40.0 46.0}
  }
  afft_tile {
    set top_layer M7
    set chain_plan {clk {0 1 2 3} pclk {4}}
  }
}

# ROUTING LAYERS
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
check max_routing_layer [expr {$max_layer eq $top_layer}] "signal routing up to $max_layer, target $top_layer"

# MACROS
set bad {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  if {[lsearch {R0 MY} [$inst getOrient]] < 0} {
    lappend bad "[$inst getName] [$inst getOrient]"
  }
}
check macro_orientation [expr {[llength $bad] == 0}] "$macros macros, not R0 or MY: [join $bad {, }]"

# PLACEMENT
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
check all_placed [expr {$unplaced == 0}] "$unplaced unplaced instances"

# PINS ON TRACK
proc on_track {bterm} {
  global block
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set tracks [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {[lsearch -integer -sorted [$tracks getGridY] $center] >= 0}]
  }
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  return [expr {[lsearch -integer -sorted [$tracks getGridX] $center] >= 0}]
}

proc pin_box {bterm} {
  return [[lindex [$bterm getBPins] 0] getBBox]
}

set off_track {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {![on_track $bterm]} {
    lappend off_track [$bterm getName]
  }
}
check pins_on_track [expr {[llength $off_track] == 0}] \
  "[llength $off_track] signal pins off their layer's tracks [lrange $off_track 0 4]"

# LEVEL TARGETS
if {$level eq "afft_coset"} {

  # Outline: mirrored copies at the tile need a width on the 0.192 um pitch,
  # and macros flush with the north edge a height of whole 2.16 um steps
  set height_step [expr {round(2.16 * $dbu)}]
  check outline_on_grid [expr {[on_grid [$die dx] $grid] && [on_grid [$die dy] $height_step]}] \
    "[um [$die dx]] x [um [$die dy]] um, width on the 0.192 um pitch, height on 2.16 um"

  # Every port on the east edge within 40 um of the south edge
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [pin_box $bterm]
    if {[$box xMax] != [$die xMax] || [$box yMax] > [$die yMin] + 40 * $dbu} {
      lappend misplaced [$bterm getName]
    }
  }
  check pin_side [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] ports off the east edge's 40 um band [lrange $misplaced 0 4]"

  # Macros flush with the north or south edge
  set loose {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box yMin] != [$die yMin] && [$box yMax] != [$die yMax]} {
        lappend loose [$inst getName]
      }
    }
  }
  check macros_flush [expr {[llength $loose] == 0}] "[llength $loose] macros off the north and south edges"

  # Nothing above M6, supply pins on M6
  set high {}
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 6} {
          lappend high [$net getName]
        }
      }
    }
  }
  check supply_top_layer [expr {[llength $high] == 0}] "[llength $high] supply shapes above M6"

  # Standard-cell utilization of the rows, which exclude macros and halos
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set utilization [expr {100 * $cell_area / $row_area}]
  lassign $utilization_band low high
  check utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% at placement, band %.0f%% to %.0f%% (48%% final)" $utilization $low $high]
}

if {$level eq "afft_tile"} {

  # Partitions: origins on the grid, flush west, east and north
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "afft_coset"} {
      lappend partitions $inst
    }
  }
  set bad {}
  set tops {}
  set bottoms {}
  foreach inst $partitions {
    set box [$inst getBBox]
    if {![on_grid [$box xMin] $grid] || ![on_grid [$box yMin] $grid]} {
      lappend bad "[$inst getName] origin off grid"
    }
    if {[$box xMin] != [$die xMin] && [$box xMax] != [$die xMax]} {
      lappend bad "[$inst getName] off the west and east edges"
    }
    lappend bottoms [$box yMin]
    lappend tops [$box yMax]
  }
  set north [lindex [lsort -integer $bottoms] end]
  set south_top [lindex [lsort -integer $tops] 0]
  if {[lindex [lsort -integer $tops] end] != [$die yMax]} {
    lappend bad "north copies off the north edge"
  }
  check partitions [expr {[llength $partitions] == 4 && [llength $bad] == 0}] \
    "[llength $partitions] copies [join $bad {, }]"
  set channel [expr {$north - $south_top}]
  check channel_width [expr {$channel <= 12 * $dbu}] "[um $channel] um, at most 12 um"

  # Channels hold a placement blockage and no cells
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] <= $south_top && [$box yMax] >= $north && ![$blockage isSoft]} {
      incr blocked
    }
  }
  check channel_blockage [expr {$blocked >= 2}] "$blocked hard placement blockages span the channels"

  # Sensor keep-out: no cell within 6 um of the body
  set sensor ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "thermal_voltage_sensor"} {
      set sensor $inst
    }
  }
  set body [$sensor getBBox]
  set halo [expr {6 * $dbu}]
  set keep_out [list [expr {[$body xMin] - $halo}] [expr {[$body yMin] - $halo}] \
    [expr {[$body xMax] + $halo}] [expr {[$body yMax] + $halo}]]
  lassign $keep_out keep_left keep_bottom keep_right keep_top
  set intruders {}
  foreach inst [$block getInsts] {
    if {$inst eq $sensor} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $keep_left && [$box xMin] < $keep_right && [$box yMax] > $keep_bottom && [$box yMin] < $keep_top} {
      lappend intruders [$inst getName]
    }
  }
  check keep_out_cells [expr {[llength $intruders] == 0}] "[llength $intruders] cells in the keep-out [lrange $intruders 0 4]"

  # Spine lanes of at least 12 um beside the keep-out, which lies above the
  # south copies' 40 um pin band, so a lane carries only the north copy's nets
  set west_edge [$die xMin]
  set east_edge [$die xMax]
  set south_bottom [$die yMax]
  foreach inst $partitions {
    set box [$inst getBBox]
    if {[$box xMin] == [$die xMin]} {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
    set south_bottom [expr {min($south_bottom, [$box yMin])}]
  }
  set west_lane [expr {$keep_left - $west_edge}]
  set east_lane [expr {$east_edge - $keep_right}]
  set band_top [expr {$south_bottom + 40 * $dbu}]
  check spine_lanes [expr {min($west_lane, $east_lane) >= 12 * $dbu && $keep_bottom >= $band_top}] \
    "lanes [um $west_lane] and [um $east_lane] um, at least 12 um, keep-out from y [um $keep_bottom] above the pin band to [um $band_top]"

  # Routing blockage on M1 to M7 over body and halo, open only in the corridor
  # south of the signal pins
  set pin_left [$die xMax]
  set pin_right 0
  foreach iterm [$sensor getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set pin_left [expr {min($pin_left, [$box xMin])}]
      set pin_right [expr {max($pin_right, [$box xMax])}]
    }
  }
  set step [expr {$dbu / 2}]
  set gaps {}
  foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set boxes {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set open 0
    for {set x [expr {$keep_left + $step / 2}]} {$x < $keep_right} {incr x $step} {
      for {set y [expr {$keep_bottom + $step / 2}]} {$y < $keep_top} {incr y $step} {
        if {$x > $pin_left - $dbu && $x < $pin_right + $dbu && $y < [$body yMin] + $dbu} {
          continue
        }
        set covered 0
        foreach box $boxes {
          lassign $box x1 y1 x2 y2
          if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          incr open
        }
      }
    }
    if {$open} {
      lappend gaps "$layer_name $open"
    }
  }
  check keep_out_routing [expr {[llength $gaps] == 0}] "open sample points outside the corridor: [join $gaps {, }]"

  # Pins by side: streams on the south edge at the foot of the spine, input
  # west of the axis, output east; everything else on the west edge
  set axis [expr {([$die xMin] + [$die xMax]) / 2}]
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    set box [pin_box $bterm]
    if {[string match in_* $name]} {
      set ok [expr {[$box yMin] == [$die yMin] && [$box xMax] <= $axis}]
    } elseif {[string match out_* $name]} {
      set ok [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $axis}]
    } else {
      set ok [expr {[$box xMin] == [$die xMin]}]
    }
    if {!$ok} {
      lappend misplaced $name
    }
  }
  check pin_side [expr {[llength $misplaced] == 0}] "[llength $misplaced] ports on the wrong side [lrange $misplaced 0 4]"
}

# SCAN
# Every flop outside the synchronizers is a scan flop, and every scan flop sits
# on a chain from scan_in[k] to scan_out[k] within one clock domain.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Loads of a net, looking through buffers that repair may have added
proc scan_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend loads {*}[scan_loads [[[$iterm getInst] findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

set flops 0
set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr flops
    incr scan_flops
  } elseif {[regexp {^DFF} $master]} {
    incr flops
    if {![regexp $synchronizer_pattern [$inst getName]]} {
      lappend plain [$inst getName]
    }
  }
}
set synchronizers [expr {$flops - $scan_flops - [llength $plain]}]
check scan_flops [expr {[llength $plain] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops of $flops, $synchronizers synchronizer flops left out, [llength $plain] others not scanned [lrange $plain 0 4]"

set stitched 0
set chain_faults {}
dict for {port chains} $chain_plan {
  foreach index $chains {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set end ""
    while {1} {
      set next ""
      foreach load [scan_loads $net] {
        if {[string match *dbBTerm* $load]} {
          set end [$load getName]
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          set next [$load getInst]
        }
      }
      if {$next eq ""} {
        break
      }
      incr length
      if {[clock_port [$next findITerm CLK]] ne $port} {
        lappend chain_faults "chain $index leaves $port at [$next getName]"
        break
      }
      if {$length > $flops} {
        lappend chain_faults "chain $index loops"
        break
      }
      set net [[$next findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$index\]"} {
      lappend chain_faults "chain $index ends at '$end' after $length flops"
    }
    incr stitched $length
  }
}
set chain_count [llength [concat {*}[dict values $chain_plan]]]
check scan_chains [expr {[llength $chain_faults] == 0 && $stitched == $scan_flops}] \
  "$chain_count chains hold $stitched of $scan_flops scan flops [join $chain_faults {, }]"

if {$level eq "afft_tile"} {
  # Chains 5 to 20 pass through the partitions' own scan ports
  set through 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "afft_coset"} {
      continue
    }
    regexp {u_coset(\d)} [$inst getName] -> copy
    for {set bit 0} {$bit < 4} {incr bit} {
      set chain [expr {5 + 4 * $copy + $bit}]
      set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
      set tail [[$inst findITerm "scan_out\[$bit\]"] getNet]
      set enters [expr {[lsearch [scan_loads $head] [$inst findITerm "scan_in\[$bit\]"]] >= 0}]
      set leaves [expr {[lsearch [scan_loads $tail] [$block findBTerm "scan_out\[$chain\]"]] >= 0}]
      incr through [expr {$enters && $leaves}]
    }
  }
  check partition_chains [expr {$through == 16}] "$through of 16 chains run through the partitions"
}

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures checks failed"
exit [expr {$failures ? 1 : 0}]
