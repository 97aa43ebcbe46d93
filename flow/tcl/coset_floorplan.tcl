source [file dirname [info script]]/setup.tcl

read_verilog $::env(NETLIST)
link_design afft_coset
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The width is a multiple of 0.192 um, the pitch that M4 and M6 tracks share, so
# mirrored copies flush with the tile's east edge keep their pins on its tracks.
# The height is a multiple of 2.16 um, whole rows of 0.27 um and M4 tracks of
# 0.048 um, so macros flush with the north edge still have their pins on track.
# Rows stop a row short of the north and south edges, which leaves the
# outermost rails room for their vias to the straps. The outline places the
# synthesized partition at 44.6% of its rows, taps included, and the 7.1%
# that the tree, hold repair and ECO added in run P7 bring it to about 48%.
set width [expr {[info exists ::env(COSET_WIDTH)] ? $::env(COSET_WIDTH) : 155.904}]
set height [expr {[info exists ::env(COSET_HEIGHT)] ? $::env(COSET_HEIGHT) : 99.36}]
set width [expr {round($width / 0.192) * 0.192}]
set height [expr {round($height / 2.16) * 2.16}]
set row_inset 0.27
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "0 $row_inset $width [expr {$height - $row_inset}]" -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# MEMORIES
# Banks and the twiddle table stand upright along the north and south edges.
# Each pair faces across a channel of butterfly logic: the west macro is mirrored
# (pins east), the east one is R0 (pins west), and neighbouring pairs sit back to
# back. The twiddle table stands back to back with the last south bank, pins
# east. Only R0 and MY are used, so the macros' M4 supply stripes stay horizontal.
set bank_channel 22.0
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    regexp {u_bank(\d+)} [$inst getName] -> index
    lappend banks [list $index $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8} {
  error "expected eight banks, found [llength $banks]"
}
set twiddle_table [lindex [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] 0]

set bank_width [expr {[[[lindex $banks 0 1] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0 1] getMaster] getHeight] / double($dbu)}]
set site_width 0.054
set channel_end [expr {round(($bank_width + $bank_channel) / $site_width) * $site_width}]
set slot_x [list 0.0 $channel_end [expr {$channel_end + $bank_width}]]
set channel_end [expr {round(([lindex $slot_x 2] + $bank_width + $bank_channel) / $site_width) * $site_width}]
lappend slot_x $channel_end [expr {$channel_end + $bank_width}]
set slot_orientation {MY R0 MY R0 MY}

foreach entry $banks {
  lassign $entry index inst
  set slot [expr {$index % 4}]
  set y [expr {$index < 4 ? $height - $bank_height : 0.0}]
  place_inst -name [$inst getName] -location [list [lindex $slot_x $slot] $y] \
    -orientation [lindex $slot_orientation $slot] -status FIRM
}
place_inst -name [get_full_name $twiddle_table] -location [list [lindex $slot_x 4] 0.0] \
  -orientation [lindex $slot_orientation 4] -status FIRM

# ROWS AND TAPS
# A 2 um halo keeps rows off the macro edges, where the pins need room.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# PINS
# Every port sits on the east edge, which faces the spine at the tile, within
# 40 um of the south edge, and is laid out from the south by interface:
# results, status, test, clock and reset, configuration, broadcast. Pins
# alternate between M4 and M6, so their nets leave the band on two layers. With
# all 474 on M4 the band overflowed at global route (run P3). M6 slots keep
# clear of the supply straps, whose pairs repeat every 4.32 um; the window
# below covers them whether the grid counts its offset from the die or from
# the core, with 0.1 um of spacing.
set pin_band 40.0
set pin_margin 1.0
set pin_depth 0.240
set strap_pitch 4.32
set strap_clear {0.764 1.906}
set slots [dict create]
foreach layer_name {M4 M6} {
  set layer [$tech findLayer $layer_name]
  set half_width [expr {[$layer getWidth] / double($dbu) / 2}]
  dict set slots $layer_name {}
  foreach track [[$block findTrackGrid $layer] getGridY] {
    set y [expr {$track / double($dbu)}]
    if {$y < $pin_margin || $y > $pin_band - $pin_margin} {
      continue
    }
    set phase [expr {fmod($y, $strap_pitch)}]
    if {$layer_name eq "M6" && $phase + $half_width > [lindex $strap_clear 0] && $phase - $half_width < [lindex $strap_clear 1]} {
      continue
    }
    dict lappend slots $layer_name $y
  }
}

set pin_order {}
foreach pattern {res_data* res_valid res_last res_credit coset_idle coset_error scan_out* scan_in*
                 scan_en test_mode clk rst_n cfg_valid cfg_addr* cfg_data* bc_valid bc_first bc_data*} {
  set group {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set bit 0
      regexp {\[(\d+)\]} [$bterm getName] -> bit
      lappend group [list $bit [$bterm getName]]
    }
  }
  foreach entry [lsort -integer -index 0 $group] {
    lappend pin_order [lindex $entry 1]
  }
}
if {[llength $pin_order] != [llength [$block getBTerms]]} {
  error "pin order covers [llength $pin_order] of [llength [$block getBTerms]] ports"
}

# Even positions in the order go to M4, odd ones to M6, each layer spread
# over its own slots.
set layer_pins [dict create M4 {} M6 {}]
set index 0
foreach name $pin_order {
  dict lappend layer_pins [expr {$index % 2 ? "M6" : "M4"}] $name
  incr index
}
dict for {layer_name names} $layer_pins {
  set layer_slots [dict get $slots $layer_name]
  if {[llength $names] > [llength $layer_slots]} {
    error "[llength $names] ports for [llength $layer_slots] $layer_name pin slots"
  }
  set pin_width [expr {[[$tech findLayer $layer_name] getWidth] / double($dbu)}]
  set spread [expr {double([llength $layer_slots] - 1) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    set y [lindex $layer_slots [expr {int($index * $spread)}]]
    place_pin -pin_name $name -layer $layer_name -location [list [expr {$width - $pin_depth / 2}] $y] \
      -pin_size [list $pin_depth $pin_width] -placed_status
    incr index
  }
  puts "FLOORPLAN [llength $names] pins on $layer_name, [llength $layer_slots] slots"
}

# SCAN FLOPS
source [file dirname [info script]]/scan_swap.tcl

# UTILIZATION
# Rows already exclude macros and their halos, so cell area over row area is the
# standard-cell utilization that the plan sizes the outline for.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "FLOORPLAN outline %.3f x %.3f um, row area %.1f um2" $width $height $row_area]
puts [format "FLOORPLAN cell area %.1f um2, taps %.1f um2, utilization %.1f%% (with taps %.1f%%)" \
  $cell_area $tap_area [expr {100 * $cell_area / $row_area}] [expr {100 * ($cell_area + $tap_area) / $row_area}]]

write_db $build_dir/floorplan.odb
stage_done floorplan
