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
