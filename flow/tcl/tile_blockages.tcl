# SIGNAL ROUTING OVER THE PARTITIONS
# The partitions' abstracts obstruct M1 to M6, and the tile routes signals on
# M2 to M7. A tile wire on M7 over a partition has to come down outside it,
# but in runs T6 and T7 the router dropped one such wire into a partition's
# pin strip on M6, onto the partition's VDD strap beside a result pin
# (res_data[1] and res_data[30] of u_coset0): one short, and the router's only
# markers. Tile signals need no track over a partition (two nets of 50,282
# had one there in run T7), so M7 is obstructed over each copy once its grid
# is built. Returns the number of obstructions added; a copy that already has
# one gets none.
proc block_partition_tops {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M7]
  set existing {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "afft_coset"} {
      continue
    }
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$rect in $existing} {
      continue
    }
    odb::dbObstruction_create $block $layer {*}$rect
    incr added
  }
  return $added
}

# Signal and clock nets with an M7 wire over a partition, by name.
proc nets_over_partitions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "afft_coset"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set previous {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
        set previous {}
      } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        if {$previous ne "" && [[$decoder getLayer] getName] eq "M7"} {
          lassign $previous previous_x previous_y
          foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {max($x, $previous_x) > $x0 && min($x, $previous_x) < $x1 &&
                max($y, $previous_y) > $y0 && min($y, $previous_y) < $y1} {
              dict set nets [$net getName] $net
            }
          }
        }
        set previous [list $x $y]
      }
    }
  }
  return $nets
}

# SENSOR KEEP-OUT EDGES
# The sensor's keep-out is obstructed on M1 to M7 (tile_floorplan.tcl). The
# router counts an obstruction as wide metal, which needs 0.072 um of
# spacing on M4 to M7, and it placed a V6 via on the first free M7 track
# beside the keep-out's east edge, whose M6 landing pad came within 0.062 um
# of the M6 obstruction: one Metal Spacing marker on M6 in run T9's route,
# one after run T9b's round 1 and three after its round 2, each on that edge.
# A via's landing pad runs along its layer's direction, so a via on a
# vertical track beside a vertical edge reaches towards the horizontal
# layers' obstruction, and one on a horizontal track beside a horizontal edge
# towards the vertical layers'. The vertical layers M3, M5 and M7 are
# therefore obstructed a further 0.128 um out from the keep-out's west and
# east edges, and the horizontal layers M4 and M6 from its south and north
# edges (not across the corridor's mouth, which has no obstruction on the
# south edge). M1 and M2 get none, since cells in the rows beside the
# keep-out reach their pins there. The keep-out itself is unchanged; only the
# lane beside it loses two M7 tracks. Returns the obstructions added; an
# edge that already has its strip gets none. Also sets ::keep_out_strips, a
# list of {layer xMin yMin xMax yMax} in database units, every strip whether
# added now or before.
proc keep_out_strips {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(0.128 * $dbu)}]
  set sensor {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "thermal_voltage_sensor"} {
      set sensor [$inst getBBox]
    }
  }
  if {$sensor eq ""} {
    error "no sensor instance, so no keep-out to find"
  }
  # The keep-out's rectangles on a layer are the obstructions that overlap
  # the sensor's outline grown by 10 um; the partitions lie further out.
  set reach [expr {10 * $dbu}]
  set near [list [expr {[$sensor xMin] - $reach}] [expr {[$sensor yMin] - $reach}] \
                 [expr {[$sensor xMax] + $reach}] [expr {[$sensor yMax] + $reach}]]
  set rects [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $rect x0 y0 x1 y1
    if {$x1 > [lindex $near 0] && $x0 < [lindex $near 2] && $y1 > [lindex $near 1] && $y0 < [lindex $near 3]} {
      dict lappend rects [[$box getTechLayer] getName] $rect
    }
  }
  # M1 gets no strips, so its rectangles are the keep-out's on every layer.
  if {![dict exists $rects M1]} {
    error "no keep-out obstruction on M1"
  }
  set base [dict get $rects M1]
  set left [tcl::mathfunc::min {*}[lmap rect $base {lindex $rect 0}]]
  set bottom [tcl::mathfunc::min {*}[lmap rect $base {lindex $rect 1}]]
  set right [tcl::mathfunc::max {*}[lmap rect $base {lindex $rect 2}]]
  set top [tcl::mathfunc::max {*}[lmap rect $base {lindex $rect 3}]]
  set added 0
  set ::keep_out_strips {}
  foreach {name axis} {M3 x M4 y M5 x M6 y M7 x} {
    set own [expr {[dict exists $rects $name] ? [dict get $rects $name] : {}}]
    foreach rect $base {
      if {$rect ni $own} {
        error "the keep-out rectangle $rect on M1 has no obstruction on $name"
      }
    }
    set strips {}
    foreach rect $base {
      lassign $rect x0 y0 x1 y1
      if {$axis eq "x"} {
        if {$x0 == $left} { lappend strips [list [expr {$left - $margin}] $y0 $left $y1] }
        if {$x1 == $right} { lappend strips [list $right $y0 [expr {$right + $margin}] $y1] }
      } else {
        if {$y0 == $bottom} { lappend strips [list $x0 [expr {$bottom - $margin}] $x1 $bottom] }
        if {$y1 == $top} { lappend strips [list $x0 $top $x1 [expr {$top + $margin}]] }
      }
    }
    set layer [$tech findLayer $name]
    foreach strip $strips {
      if {$strip ni $own} {
        odb::dbObstruction_create $block $layer {*}$strip
        incr added
      }
      lappend ::keep_out_strips [list $name {*}$strip]
    }
  }
  return $added
}

# Signal and clock nets with a wire or via on a strip's layer inside it, by
# name.
proc nets_on_strips {strips} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set previous {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
        set previous {}
      } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        if {$previous eq ""} {
          set previous [list $x $y]
        }
        lassign $previous previous_x previous_y
        set name [[$decoder getLayer] getName]
        foreach strip $strips {
          lassign $strip layer x0 y0 x1 y1
          if {$name eq $layer && max($x, $previous_x) >= $x0 && min($x, $previous_x) <= $x1 &&
              max($y, $previous_y) >= $y0 && min($y, $previous_y) <= $y1} {
            dict set nets [$net getName] $net
          }
        }
        set previous [list $x $y]
      } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
        # A via's landing pads lie on both its layers; the next point's layer
        # is the via's top, so both are judged there.
        set previous {}
      }
    }
  }
  return $nets
}
