source [file dirname [info script]]/setup.tcl

read_verilog $::env(NETLIST)
link_design afft_tile
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# OUTLINE
# The die follows from the partition outline and the widths of the strip, the
# spine and the channel. The spine holds the sensor's keep-out and a routing
# lane either side of it. Partition origins lie on the 0.192 um pitch shared by
# M4 and M6, so every copy's pins are on the tile's tracks: the spine is
# widened to that pitch, the south copies sit on the first grid point above
# the strip, and the north copies on the last grid point that keeps the
# channel within its limit, flush with the north edge.
set grid 0.192
set strip_height 90.0
set lane_width 12.0
set channel_limit 12.0
set sensor_halo 6.0
set partition [$db findMaster afft_coset]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set sensor_master [$db findMaster thermal_voltage_sensor]
set sensor_width [expr {[$sensor_master getWidth] / double($dbu)}]
set sensor_height [expr {[$sensor_master getHeight] / double($dbu)}]
set spine_width [expr {ceil(($sensor_width + 2 * $sensor_halo + 2 * $lane_width) / $grid - 1e-6) * $grid}]
set die_width [expr {2 * $partition_width + $spine_width}]
set south_y [expr {ceil($strip_height / $grid - 1e-6) * $grid}]
set north_y [expr {floor(($south_y + $partition_height + $channel_limit) / $grid + 1e-6) * $grid}]
set die_height [expr {$north_y + $partition_height}]
set east_x [expr {$die_width - $partition_width}]
if {abs($east_x / $grid - round($east_x / $grid)) > 1e-6} {
  error "partition width $partition_width leaves the east copies off the grid"
}

# Rows stop two rows short of the north and south edges, which keeps the rails
# and strap ends clear of the stream pins on the south edge.
set row_inset 0.54
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 $row_inset $die_width [expr {$die_height - $row_inset}]" -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# PARTITIONS
# Coset c = 2 * c1 + c0 sits east when c0 is set and north when c1 is set. The
# east copies are mirrored so that every copy's pin edge faces the spine.
set copies 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $partition} {
    continue
  }
  regexp {u_coset(\d+)} [$inst getName] -> coset
  set east [expr {$coset & 1}]
  set north [expr {($coset >> 1) & 1}]
  place_inst -name [$inst getName] \
    -location [list [expr {$east ? $east_x : 0.0}] [expr {$north ? $north_y : $south_y}]] \
    -orientation [expr {$east ? "MY" : "R0"}] -status FIRM
  incr copies
}
if {$copies != 4} {
  error "expected four partition copies, found $copies"
}
set channel_bottom [expr {$south_y + $partition_height}]
set channel [expr {$north_y - $channel_bottom}]

# SENSOR
# Centred on the die, on the spine's axis, with a keep-out that holds no cells
# and, apart from the corridor south of the pin row, no signal routing on M1
# to M7. The keep-out must clear the south copies' pin band, so that a lane
# beside it carries only the north copy's nets.
set sensor [lindex [get_cells -hierarchical -filter "ref_name == thermal_voltage_sensor"] 0]
set sensor [$block findInst [get_full_name $sensor]]
set sensor_x [snap [expr {($die_width - $sensor_width) / 2}] $grid]
set sensor_y [snap [expr {($die_height - $sensor_height) / 2}] $grid]
place_inst -name [$sensor getName] -location [list $sensor_x $sensor_y] -orientation R0 -status FIRM
set pin_band 40.0
if {$sensor_x - $sensor_halo < $partition_width + $lane_width ||
    $sensor_x + $sensor_width + $sensor_halo > $east_x - $lane_width} {
  error "the sensor keep-out leaves a lane narrower than $lane_width um"
}
if {$sensor_y - $sensor_halo < $south_y + $pin_band} {
  error "the sensor keep-out reaches the south copies' pin band"
}

# MEMORIES
# The south strip holds the row buffers west of the Taylor engine and the
# intermediates east of it, each upright and flush with the south edge.
# The intermediates stand as a pair, pins facing the engine; the far one keeps
# a channel for its own pins and their registers, and its nets cross the near
# one on M6. The row buffers face each other across a channel of their own
# instead: both halves take the same write data from the input stage and feed
# one read multiplexer, so the input stage, the write data's hold buffers and
# the multiplexer sit in that channel, under which the input stream enters,
# and only the multiplexed read data crosses the near half to the engine. In
# run T3 both halves faced the engine, and the far half's write and read data,
# with their hold buffers, crossed the near half: 954 nets on M6 alone, which
# overflowed by 4,727 there.
set engine_half_width 40.0
set memory_channel 14.0
set row_channel 36.0
set row_buffers {}
set intermediates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
    continue
  }
  if {[string match u_row_buffer* [$inst getName]]} {
    lappend row_buffers [$inst getName]
  } elseif {[string match u_taylor* [$inst getName]]} {
    lappend intermediates [$inst getName]
  } else {
    error "[$inst getName] belongs to neither the row buffer nor the Taylor engine"
  }
}
if {[llength $row_buffers] != 2 || [llength $intermediates] != 2} {
  error "expected two row buffer and two intermediate SRAMs"
}
set memory_width [expr {[[$db findMaster fakeram7_256x256] getWidth] / double($dbu)}]
set memory_height [expr {[[$db findMaster fakeram7_256x256] getHeight] / double($dbu)}]
if {$memory_height > $south_y} {
  error "the south strip ($south_y um) is lower than the SRAMs ($memory_height um)"
}
set axis [expr {$die_width / 2}]
# Row buffers: the near half (R0) has its pins on its west edge, the far half
# (MY) on its east edge, both facing the row channel.
lassign [lsort $row_buffers] near_half far_half
set near_x [snap [expr {$axis - $engine_half_width - $memory_width}] $grid]
place_inst -name $near_half -location [list $near_x 0.0] -orientation R0 -status FIRM
set far_x [snap [expr {$near_x - $row_channel - $memory_width}] $grid]
place_inst -name $far_half -location [list $far_x 0.0] -orientation MY -status FIRM
set row_channel_left [expr {$far_x + $memory_width}]
set row_channel_right $near_x
set x [expr {$axis + $engine_half_width}]
foreach name [lsort $intermediates] {
  set x [snap $x $grid]
  place_inst -name $name -location [list $x 0.0] -orientation R0 -status FIRM
  set x [expr {$x + $memory_width + $memory_channel}]
}

# ROWS AND TAPS
# The channels between the south and north partitions carry routing only, and
# the sensor keep-out holds no cells, so rows are cut out of both before the
# taps go in.
proc cut_rows {x1 y1 x2 y2} {
  global block dbu
  set left [expr {round($x1 * $dbu)}]
  set right [expr {round($x2 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round($y1 * $dbu) || [$box yMin] >= round($y2 * $dbu) ||
        [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    set sites [expr {($left - [$box xMin]) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orientation HORIZONTAL $sites $site_width
    }
    set start [expr {int(ceil(double($right - [$box xMin]) / $site_width)) * $site_width + [$box xMin]}]
    set sites [expr {([$box xMax] - $start) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_east $site $start [$box yMin] $orientation HORIZONTAL $sites $site_width
    }
  }
}

set keep_out [list [expr {$sensor_x - $sensor_halo}] [expr {$sensor_y - $sensor_halo}] \
  [expr {$sensor_x + $sensor_width + $sensor_halo}] [expr {$sensor_y + $sensor_height + $sensor_halo}]]
cut_rows 0 $channel_bottom $partition_width $north_y
cut_rows $east_x $channel_bottom $die_width $north_y
cut_rows {*}$keep_out
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# BLOCKAGES
create_blockage -region $keep_out
create_blockage -region [list 0 $channel_bottom $partition_width $north_y]
create_blockage -region [list $east_x $channel_bottom $die_width $north_y]

# The corridor spans the sensor's signal pins and runs from the keep-out's
# south edge to just above the pins.
set pin_left $die_width
set pin_right 0
set pin_top 0
foreach iterm [$sensor getITerms] {
  if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$iterm getBBox]
  set pin_left [expr {min($pin_left, [$box xMin] / double($dbu))}]
  set pin_right [expr {max($pin_right, [$box xMax] / double($dbu))}]
  set pin_top [expr {max($pin_top, [$box yMax] / double($dbu))}]
}
set corridor_margin 0.5
set corridor_left [expr {$pin_left - $corridor_margin}]
set corridor_right [expr {$pin_right + $corridor_margin}]
set corridor_top [expr {$pin_top + $corridor_margin}]
lassign $keep_out keep_left keep_bottom keep_right keep_top
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  foreach {x1 y1 x2 y2} [list \
      $keep_left $keep_bottom $corridor_left $keep_top \
      $corridor_right $keep_bottom $keep_right $keep_top \
      $corridor_left $corridor_top $corridor_right $keep_top] {
    odb::dbObstruction_create $block $layer \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
}

# PINS
# The input stream enters the south edge under the row channel, centred on
# it, where the input stage registers it and writes both halves. The output
# stream leaves the south edge at the foot of the spine, east of the axis.
# Both take every second M5 and M7 track. APB, clocks, resets and test ports
# sit on the west edge of the strip on every second M4 track, clear of the M6
# supply straps, with the clocks at the top, nearest the trunk along the
# strip's north side.
set pin_depth 0.240

proc pin_slots {layers axis low high} {
  global block tech dbu
  set slots {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    for {set i 0} {$i < [llength $positions]} {incr i 2} {
      set position [expr {[lindex $positions $i] / double($dbu)}]
      if {$position >= $low && $position <= $high} {
        lappend slots [list $position $layer_name [expr {[$layer getWidth] / double($dbu)}]]
      }
    }
  }
  return [lsort -real -index 0 $slots]
}

proc ports_in_order {patterns} {
  global block
  set order {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        set bit 0
        regexp {\[(\d+)\]} [$bterm getName] -> bit
        lappend group [list $bit [$bterm getName]]
      }
    }
    foreach entry [lsort -integer -index 0 $group] {
      lappend order [lindex $entry 1]
    }
  }
  return $order
}

proc place_in_slots {ports slots edge} {
  global pin_depth die_width die_height
  if {[llength $ports] > [llength $slots]} {
    error "[llength $ports] ports for [llength $slots] slots on the $edge edge"
  }
  set spread [expr {double([llength $slots] - 1) / max(1, [llength $ports] - 1)}]
  set index 0
  foreach name $ports {
    lassign [lindex $slots [expr {int($index * $spread)}]] position layer_name pin_width
    switch $edge {
      south {
        set location [list $position [expr {$pin_depth / 2}]]
        set size [list $pin_width $pin_depth]
      }
      west {
        set location [list [expr {$pin_depth / 2}] $position]
        set size [list $pin_depth $pin_width]
      }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -placed_status
    incr index
  }
}

set stream_in [ports_in_order {in_tready in_tlast in_tvalid in_tdata*}]
set stream_out [ports_in_order {out_tdata* out_tvalid out_tlast out_tready}]
set west [ports_in_order {scan_out* scan_in* scan_en test_mode prdata* pready pslverr psel penable pwrite
                          paddr* pwdata* presetn pclk rst_n clk}]
# Stream pins take the slots nearest the middle of their stretch of edge.
set stream_gap 0.5
set row_channel_middle [expr {($row_channel_left + $row_channel_right) / 2}]
set input_slots [pin_slots {M5 M7} x [expr {$row_channel_left + 1.0}] [expr {$row_channel_right - 1.0}]]
set input_slots [lsort -real -index 1 [lmap slot $input_slots {
  list $slot [expr {abs([lindex $slot 0] - $row_channel_middle)}]
}]]
set input_slots [lmap entry [lrange $input_slots 0 [expr {[llength $stream_in] - 1}]] {lindex $entry 0}]
set east_of_axis [pin_slots {M5 M7} x [expr {$axis + $stream_gap}] [expr {$axis + 60}]]
place_in_slots $stream_in [lsort -real -index 0 $input_slots] south
place_in_slots $stream_out [lrange $east_of_axis 0 [expr {[llength $stream_out] - 1}]] south
place_in_slots $west [pin_slots {M4} y 40.0 88.0] west

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  error "$placed of [llength [$block getBTerms]] ports placed"
}

# SCAN FLOPS
source [file dirname [info script]]/scan_swap.tcl

puts [format "FLOORPLAN die %.3f x %.3f um (%.3f:1), partitions %.3f x %.3f um at y %.3f and %.3f" \
  $die_width $die_height [expr {$die_width / $die_height}] $partition_width $partition_height $south_y $north_y]
puts [format "FLOORPLAN spine x %.3f to %.3f, lanes %.3f and %.3f um, channel %.3f um" \
  $partition_width $east_x [expr {[lindex $keep_out 0] - $partition_width}] [expr {$east_x - [lindex $keep_out 2]}] $channel]
puts [format "FLOORPLAN row channel x %.3f to %.3f, input stream under it" $row_channel_left $row_channel_right]
puts [format "FLOORPLAN sensor at (%.3f, %.3f), corridor x %.3f to %.3f" \
  $sensor_x $sensor_y $corridor_left $corridor_right]

write_db $build_dir/floorplan.odb
stage_done floorplan
