read_db $::env(BUILD_DIR)/place.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stage_reports.tcl
set_dont_use $dont_use_cells

# The SDC leaves scan_en and test_mode free for repair, so that the shift paths
# get hold buffers too. Each mode is timed afterwards from its own SDC as
# written.
set ::env(SDC_FREE_TEST) 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build_dir/cts_report.txt w]
set placed_area [report_utilization $report "CTS placed:"]
set placed_cells [llength [$block getInsts]]

# CLOCK WIRES
# The platform's clock estimate is 51 ohm/um, well above the M5 that carries
# the trunk, and the pessimism would add buffers and insertion.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# Register files and SRAMs are taken off the clock before the tree and joined
# to the register tree after it. Left on, they would get a macro tree of their
# own, clocked apart from the flops around them. At the tile the partitions'
# clock pins come off too, for a trunk of their own.
set regfile_clock_pins {}
set partition_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach name {rclk wclk clk} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "clk"} {
      continue
    }
    if {[$master getName] eq "afft_coset"} {
      lappend partition_clock_pins $iterm
    } else {
      lappend regfile_clock_pins $iterm
    }
    $iterm disconnect
  }
}
set macro_names [dict create]
foreach iterm [concat $regfile_clock_pins $partition_clock_pins] {
  dict set macro_names [[$iterm getInst] getName] 1
}
puts "CTS [llength $regfile_clock_pins] memory and [llength $partition_clock_pins] partition clock pins taken off the clock"

# TREE
# The tree starts at the clock pin in the pin band on the east edge. Buffers
# are the first Vt, as for the flops. The tree gets no non-default rule,
# because repair_timing after a tree with one stops with ODB-0445. Dummy loads
# are left out: the builder finds no physical master for its inverter
# (CTS-0118). Leaf clusters are held to 30 flops within 50 um. Clusters of 40
# within 80 um left leaf wires that global routing stretched to 88 ps of clock
# slew at the fast corner, and the default clusters missed setup there by 38 ps.
# Leaves of 30 within 50 um read up to 50 ps of clock slew at the slow
# corner once routed (clknet_leaf_29_clk_regs, run P8), against 60 ps at the
# typical corner, so the partition's leaves are held to 20 flops within 40 um.
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set cluster_size 20
set cluster_diameter 40

# A level may set its own clusters and buffers, and add a step after the
# register files are clocked (level_tree_after), in flow/tcl/LEVEL_tree.tcl.
set level_tree [file dirname [info script]]/${level}_tree.tcl
if {[file exists $level_tree]} {
  source $level_tree
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]

# LEAF BUFFERS AT THEIR FLOPS
# The builder leaves some leaf buffers far from the flops that they drive. In
# run T6 clkbuf_4_8__f_u_stream_out.g_coset[1].g_entry[9].entry_clk stood
# 40 um from its five flops, the router took that wire round a 177 um detour,
# and its flops read 182 ps of clock slew at the slow corner; the partition's
# clknet_leaf_30_clk_regs spanned 104 um and read 83 ps (run P8). So a buffer
# that drives only flops, and stands more than 10 um from their centre, moves
# there. The long wire then lies ahead of it, on its parent net, where it
# loads one buffer input, and parent nets over 60 um get repeaters.
proc centre_leaf_buffers {limit_um} {
  global block dbu
  set leaf_nets [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
      dict set leaf_nets [$net getName] $net
    }
  }
  set moved 0
  dict for {name net} $leaf_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set xs {}
    set ys {}
    set flops_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {![$iterm isClocked] || [string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
        set flops_only 0
        break
      }
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {!$flops_only || ![llength $xs]} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set box [$buffer getBBox]
    set buffer_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set buffer_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($x - $buffer_x) + abs($y - $buffer_y) <= $limit_um * $dbu} {
      continue
    }
    $buffer setLocation [expr {round($x - [$box getDX] / 2.0)}] [expr {round($y - [$box getDY] / 2.0)}]
    $buffer setPlacementStatus PLACED
    incr moved
  }
  puts "CTS $moved of [dict size $leaf_nets] leaf buffers moved to the centre of their flops"
}
centre_leaf_buffers 10.0
detailed_placement
repair_clock_nets -max_wire_length 60
detailed_placement

# Clock pins of the flops and clock gates on clk, macros left out
set flop_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {![dict exists $macro_names [get_full_name [get_cells -of_objects $pin]]]} {
    lappend flop_pins $pin
  }
}
if {![llength $flop_pins]} {
  error "no flop is clocked by clk"
}
puts "CTS [llength $flop_pins] flop clock pins on clk"

# Registers behind a clock gate whose enable is tied high get no rising edge
# in this timer, and so no arrival. Means are taken over the others.
proc timed_arrivals {pins} {
  set arrivals {}
  set untimed 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > -1e9 && $arrival < 1e9} {
      lappend arrivals $arrival
    } else {
      incr untimed
    }
  }
  if {$untimed} {
    puts "CTS $untimed clock pins without an arrival left out of the mean"
  }
  if {![llength $arrivals]} {
    error "no clock pin has an arrival"
  }
  return $arrivals
}

# PARTITION TRUNK AND ROOT DELAY
if {[llength $partition_clock_pins]} {
  source [file dirname [info script]]/tile_trunk.tcl
}

# REGISTER FILE CLOCKS ON THE TREE
# Each register file gets a buffer beside its clock pins and a feeder buffer
# beside the tree net that drives it, so the long wire between the two loads
# neither the tree nor its flops. The ungated flops lie far from the banks,
# and a buffer on the nearest leaf clocks a bank up to 100 ps late. So the
# feeder is tried on the two nearest nets of every level of the ungated tree,
# all register files at once, and stays on the net that brings the register
# file clock closest to the flops' mean arrival. The search stops at the clock
# gates, so no register file is ever clocked through one.
set taps {}
set frontier [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $frontier]} {
  lassign [lindex $frontier 0] net depth
  set frontier [lrange $frontier 1 end]
  if {[$net getFirstOutput] ne "NULL"} {
    dict lappend taps $depth $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && ![string match clktrunk* [$inst getName]]} {
      lappend frontier [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
}
if {![dict size $taps]} {
  error "the ungated clock tree has no buffered net"
}

set regfile_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set clearance [expr {round(3.0 * $dbu)}]
set regfiles {}
foreach iterm $regfile_clock_pins {
  dict lappend regfiles [$iterm getInst] $iterm
}
set regfile_buffers {}
dict for {macro pins} $regfiles {
  set pin_box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set macro_box [$macro getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] - $clearance - [$regfile_buffer getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $clearance}]
  }
  set name [string map {. _} [$macro getName]]
  set buffer [odb::dbInst_create $block $regfile_buffer clkbuf_regfile_$name]
  set net [odb::dbNet_create $block clknet_regfile_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set feeder [odb::dbInst_create $block $regfile_buffer clkbuf_regfile_feed_$name]
  set feed_net [odb::dbNet_create $block clknet_regfile_feed_$name]
  $feed_net setSigType CLOCK
  [$feeder findITerm Y] connect $feed_net
  [$buffer findITerm A] connect $feed_net
  $feeder setPlacementStatus PLACED

  set candidates {}
  dict for {depth nets} $taps {
    set nearest {}
    foreach tap $nets {
      lassign [[[$tap getFirstOutput] getInst] getLocation] x y
      lappend nearest [list [expr {abs($x - $buffer_x) + abs($y - $pin_y)}] $tap]
    }
    foreach entry [lrange [lsort -integer -index 0 $nearest] 0 1] {
      lappend candidates [lindex $entry 1]
    }
  }
  lappend regfile_buffers [list $macro $feeder $candidates]
}

estimate_parasitics -placement
set flop_arrivals [timed_arrivals $flop_pins]
set target [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
puts [format "CTS register file clocks aimed at %.1f ps, the flops' mean" $target]

set trials [tcl::mathfunc::max {*}[lmap entry $regfile_buffers {llength [lindex $entry 2]}]]
set best {}
for {set trial 0} {$trial < $trials} {incr trial} {
  foreach entry $regfile_buffers {
    lassign $entry macro feeder candidates
    set input [$feeder findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    set tap [lindex $candidates [expr {min($trial, [llength $candidates] - 1)}]]
    $input connect $tap
    $feeder setLocation {*}[[[$tap getFirstOutput] getInst] getLocation]
  }
  estimate_parasitics -placement
  foreach entry $regfile_buffers {
    lassign $entry macro feeder
    set pin_name [[[lindex [dict get $regfiles $macro] 0] getMTerm] getName]
    set arrival [get_property [get_pins [$macro getName]/$pin_name] arrival_max_rise]
    set tap [[$feeder findITerm A] getNet]
    if {![dict exists $best $macro] || abs($arrival - $target) < abs([lindex [dict get $best $macro] 0] - $target)} {
      dict set best $macro [list $arrival $tap]
    }
  }
}
foreach entry $regfile_buffers {
  lassign $entry macro feeder
  lassign [dict get $best $macro] arrival tap
  set input [$feeder findITerm A]
  $input disconnect
  $input connect $tap
  $feeder setLocation {*}[[[$tap getFirstOutput] getInst] getLocation]
  puts [format "CTS %s clocked from %s, %.1f ps alone" [$macro getName] [$tap getName] $arrival]
}
detailed_placement
global_connect
if {[llength [info procs level_tree_after]]} {
  level_tree_after
}

# PROPAGATED CLOCKS
# The SDC read again now sees the built tree: the clock is propagated and
# every port delay counts from the register nearest the mean arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC)
report_insertion $report "CTS tree:"
report_slack $report "CTS before repair, test ports free:"

# TIMING REPAIR
# Setup and hold are repaired at both corners with 10 ps in hand, because
# paths inside the partition read a few ps worse in flat timing than alone
# (setup 1.8 ps and hold 4 to 6 ps, run P7 in T5). A second hold pass after
# legalization wins back what the moved buffers lost.
# Hold repair may use the kit's hold buffers (HB*), which the exclusion of
# the weak *xp* cells bars elsewhere. With plain buffers alone, the tile's
# repair stopped at its cap of new cells (RSZ-0060) after 9,435 buffers,
# nearly all on scan inputs in the output FIFO, whose entries sit behind
# clock gates of their own.
repair_timing -setup -setup_margin 10

# The placement estimate reads a long routed wire at about half its extracted
# resistance, so one driver over a few hundred um missed the slew limit once
# routed (scan_chain_3_out, 0.534 ns at SS in run T5). Long wires get
# repeaters here, ahead of hold repair and routing.
# Extraction also reads high-fanout nets slower than the estimate: two
# repair buffers with 80 and 116 loads reached 0.43 ns at the slow corner
# against 0.32 (net1888 and net1782, run P8), as did scan flops driving
# 40 to 90 um (run T6). Repair aims 30% under the slew limit and 20% under
# the capacitance limit.
repair_design -max_wire_length 100 -slew_margin 30 -cap_margin 20
detailed_placement
estimate_parasitics -placement

unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
global_connect
check_placement -verbose

# REPORTS
# Functional and shift timing come from their own SDCs as written, each in a
# session of its own (stage_timing.tcl).
estimate_parasitics -placement
report_insertion $report "CTS final:"
report_slack $report "CTS final, test ports free:"
set final_area [report_utilization $report "CTS final:"]
set line [format "CTS cell area growth %.1f%%, %d cells added" \
  [expr {100 * ($final_area - $placed_area) / $placed_area}] [expr {[llength [$block getInsts]] - $placed_cells}]]
puts $line
puts $report $line
close $report

write_db $build_dir/cts.odb
stage_done cts
