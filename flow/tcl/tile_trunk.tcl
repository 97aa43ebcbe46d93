# PARTITION TRUNK
# At the tile, the partitions' clock pins hang on a trunk of their own, which
# runs from the port east along the strip's north side to the foot of the
# spine. There it feeds a buffer beside each south clock pin, because a pin
# loads about 19 fF, and a buffer in each spine lane, which drives a north
# pin. Buffers stand about 90 um apart, so each clock pin is four buffers from
# the port. With one more buffer below the keep-out and one beside each north
# pin, those pins were clocked 75 ps after the south ones, and lane buffers
# 23 um further north were 18 ps later. The buffers sit on fixed points of the
# floorplan and are legalized with the rest.
set dbu [$block getDbUnitsPerMicron]
proc add_clock_buffer {name master_name x y input_net} {
  global block dbu
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $net
}
set port_net [[$block findBTerm clk] getNet]
set trunk_buffer BUFx12f_ASAP7_75t_L
set net [add_clock_buffer clktrunk_0 $trunk_buffer 2.0 85.0 $port_net]
set net [add_clock_buffer clktrunk_1 $trunk_buffer 94.0 85.0 $net]
set foot [add_clock_buffer clktrunk_2 $trunk_buffer 186.0 88.0 $net]
set lane_west [add_clock_buffer clktrunk_lane_west $trunk_buffer 162.0 165.0 $foot]
set lane_east [add_clock_buffer clktrunk_lane_east $trunk_buffer 210.0 165.0 $foot]
foreach iterm $partition_clock_pins {
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set side [expr {$pin_x < 186.0 ? -1 : 1}]
  if {$pin_y > 150.0} {
    $iterm connect [expr {$side < 0 ? $lane_west : $lane_east}]
  } else {
    set name clktrunk_[string map {. _} [$inst getName]]
    $iterm connect [add_clock_buffer $name $trunk_buffer [expr {$pin_x - $side * 4.0}] $pin_y $foot]
  }
}
detailed_placement
estimate_parasitics -placement
set pin_arrivals {}
foreach iterm $partition_clock_pins {
  set pin [get_pins [[$iterm getInst] getName]/clk]
  lappend pin_arrivals [get_property $pin arrival_max_rise]
  puts [format "CTS %s clock pin at %.1f ps" [[$iterm getInst] getName] [lindex $pin_arrivals end]]
}

# ROOT DELAY
# The partition's own tree, from its clock pin to its sinks, is longer than
# the tile's register tree. Delay buffers between the port and the register
# tree's root bring the tile's flops to the partitions' mean arrival, so the
# flat tree stays within its skew window.
set partition_report [open $::env(PARTITION_REPORT)]
set partition_mean {}
foreach line [split [read $partition_report] \n] {
  regexp {insertion at the slow corner .* mean ([0-9.]+) ps} $line -> partition_mean
}
close $partition_report
if {$partition_mean eq ""} {
  error "no partition insertion in $::env(PARTITION_REPORT)"
}
set target [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals] + $partition_mean}]
set tree_loads {}
foreach iterm [$port_net getITerms] {
  if {[[$iterm getInst] getName] ne "clktrunk_0"} {
    lappend tree_loads $iterm
  }
}
lassign [[[lindex $tree_loads 0] getInst] getLocation] root_x root_y
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set feed_net $port_net
set stages 0
while {1} {
  estimate_parasitics -placement
  set mean [expr {[tcl::mathop::+ {*}[timed_arrivals $flop_pins]] / [llength [timed_arrivals $flop_pins]]}]
  puts [format "CTS root delay %d stages: tile flops' mean %.1f ps, partitions' mean %.1f ps" $stages $mean $target]
  if {$mean > $target - 12.0 || $stages >= 16} {
    break
  }
  set buffer [odb::dbInst_create $block $delay_master clkdelay_$stages]
  set net [odb::dbNet_create $block clkdelay_${stages}_out]
  $net setSigType CLOCK
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $root_x $root_y
  $buffer setPlacementStatus PLACED
  set feed_net $net
  incr stages
}
detailed_placement
