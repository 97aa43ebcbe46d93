read_db $::env(BUILD_DIR)/route.odb
set script_dir [file dirname [info script]]
source $script_dir/setup.tcl
source $script_dir/stage_reports.tcl
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build_dir/eco_report.txt w]

proc report_line {line} {
  puts $line
  puts $::report $line
}

# As in the tree stage, scan_en and test_mode are left free so that the
# shift paths are repaired and judged too.
set ::env(SDC_FREE_TEST) 1
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ROUTED PARASITICS
# Extraction rewrites the wires without the router's patches, so a written
# database is extracted in a session of its own, which also lists its hold
# endpoints at the fast corner. Here the placement estimate is made first and
# the SPEF then replaces it, so that repair estimates only the nets that it
# changes and times every other net on its routed wire. Any edit since the
# estimate (fillers removed or a cell moved) stops the repair commands with
# EST-0104, so the SPEF is read again after one.
proc extract_database {database} {
  set ::env(EXTRACT_DATABASE) $database
  set ::env(HOLD_TARGET) $::hold_target
  exec env CORNERS=fast PARTITION_HOLD_EXTRA=[dict get $::partition_hold_extra fast] [info nameofexecutable] -no_init -exit $::script_dir/eco_extract.tcl >@ stdout 2>@ stderr
}

# The worst hold slack at the fast corner, and each endpoint under the
# target with its slack.
proc read_hold_ends {database {corner fast}} {
  set stream [open $::build_dir/${database}_[expr {$corner eq "fast" ? "hold" : "hold_slow"}].txt]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  return [list [lindex $lines 0 1] [lrange $lines 1 end]]
}

# Setup of the functional mode at the slow corner alone, in a session of its
# own on the extracted database: the worst slack, then each endpoint under
# the margin with its slack.
proc setup_view {database} {
  set ::env(EXTRACT_DATABASE) $database
  set ::env(SETUP_TARGET) $::setup_margin
  set ::env(HOLD_TARGET) $::hold_target
  exec env CORNERS=slow EXTRACT_CHECK=setup PARTITION_HOLD_EXTRA=[dict get $::partition_hold_extra slow] [info nameofexecutable] -no_init -exit $::script_dir/eco_extract.tcl >@ stdout 2>@ stderr
  set stream [open $::build_dir/${database}_setup.txt]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  return [list [lindex $lines 0 1] [lrange $lines 1 end]]
}
proc read_setup_ends {database} {
  return $::setup_view($database)
}

# How much this session's setup slack exceeds the slow corner's alone on the
# endpoints that the setup view lists, at most setup_offset_limit.
proc setup_offset {database tag} {
  lassign [read_setup_ends $database] worst ends
  set offset 0.0
  foreach end $ends {
    lassign $end name slack
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports $name]
    }
    set offset [expr {max($offset, [get_property $object slack_max] - $slack)}]
  }
  set offset [expr {min($offset, $::setup_offset_limit)}]
  report_line [format "%s: %d setup endpoints under %d ps at the slow corner alone, worst %s ps; setup margin raised by %.1f ps" \
    $tag [llength $ends] $::setup_margin $worst $offset]
  return $offset
}

proc read_routed_parasitics {database} {
  estimate_parasitics -placement
  foreach corner $::corners {
    read_spef -corner $corner $::build_dir/$database.spef
  }
}

# CHECKS
# Data slew is held to the Liberty limit, read from the checker's own report.
# Sign-off holds register clock pins to 60 ps at the typical corner, and this
# stage holds them to that at the slow corner. Hold inside a block reads 4 to
# 6 ps worse in flat timing than in the block alone, so every endpoint keeps
# 8 ps at the fast corner, and repair aims at 10. Setup keeps 10 ps too.
set clock_slew_limit 60
set hold_target 8
set hold_margin 10
# The partition's timing view gives each output its late delay alone, so the
# tile alone reads hold on paths from a partition output better than flat
# timing does: by 15.2 to 21.5 ps at SS and 6.6 to 9.2 ps at FF on the 512
# result endpoints (P11's views without the output load, T7's layout). Those
# paths are held to the target plus this much, at each corner alone.
set partition_hold_extra {fast 10 slow 22}
set setup_margin 10
# Round 2 raises the setup margin by at most this much (see there).
set setup_offset_limit 40.0

# With a margin, pins within that much of the limit count too: the
# design's limit is lowered for the report and set back to the kit's.
# A whole reroute moves a net's slew: T15's _03889_ read 301.6 ps routed and
# 340.9 ps after round 2's reroute, and no round was left to repair it.
set kit_max_slew 320
set slew_margin 30
proc slew_violators {{margin 0}} {
  set file_name $::build_dir/eco_slew.rpt
  if {$margin > 0} {
    set_max_transition [expr {$::kit_max_slew - $margin}] [current_design]
  }
  report_check_types -max_slew -violators > $file_name
  if {$margin > 0} {
    set_max_transition $::kit_max_slew [current_design]
  }
  set names {}
  set stream [open $file_name]
  foreach line [split [read $stream] \n] {
    if {[string match "*(VIOLATED)" $line]} {
      lappend names [lindex $line 0]
    }
  }
  close $stream
  return [lsort -unique $names]
}

# Sign-off counts register clock pins only. Macro and partition clock pins are
# left out, and with them the tile's hand-built trunk.
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    lappend register_clock_pins $pin
  }
}

proc clock_slew_violators {} {
  set pins {}
  foreach pin $::register_clock_pins {
    if {[get_property $pin slew_max] > $::clock_slew_limit} {
      lappend pins $pin
    }
  }
  return $pins
}

proc report_checks_summary {tag database} {
  report_slack $::report "$tag, both corners, free test inputs:"
  lassign [read_hold_ends $database] worst ends
  report_line [format "%s hold at the fast corner alone %.1f ps, %d endpoints under %d ps or their partition target" \
    $tag $worst [llength $ends] $::hold_target]
  set ::setup_view($database) [setup_view $database]
  lassign $::setup_view($database) worst ends
  report_line [format "%s setup at the slow corner alone %.1f ps, %d endpoints under %d ps" $tag $worst \
    [llength $ends] $::setup_margin]
  lassign [read_hold_ends $database slow] worst ends
  report_line [format "%s hold at the slow corner alone %.1f ps, %d endpoints under %d ps or their partition target" \
    $tag $worst [llength $ends] $::hold_target]
  set worst 0.0
  foreach pin $::register_clock_pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  report_line [format "%s clock pin slew worst %.1f ps (slow), %d pins over %d ps" $tag $worst \
    [llength [clock_slew_violators]] $::clock_slew_limit]
  set names [slew_violators]
  report_line [format "%s data slew %d pins over the Liberty limit %s" $tag [llength $names] [join $names ", "]]
}

extract_database route
read_routed_parasitics route
report_checks_summary "ECO routed" route

# ROUTER MARKERS
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# Each marker is kept as its nets, its layer and its box in database units.
proc read_markers {file_name} {
  set markers {}
  set names {}
  set stream [open $file_name]
  foreach line [split [read $stream] \n] {
    if {[regexp {srcs:(.*)$} $line -> sources]} {
      set names {}
      # Names keep their escaped brackets, so the line is split by hand.
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend names $name
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      set box {}
      foreach value [list $x0 $y0 $x1 $y1] {
        lappend box [expr {round($value * $::dbu)}]
      }
      lappend markers [list $names $layer {*}$box]
    }
  }
  close $stream
  return $markers
}

proc wire_in_boxes {wire boxes} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$previous eq ""} {
        set previous [list $x $y]
      }
      lassign $previous previous_x previous_y
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {min($x, $previous_x) <= $x1 && max($x, $previous_x) >= $x0 && min($y, $previous_y) <= $y1 && max($y, $previous_y) >= $y0} {
          return 1
        }
      }
      set previous [list $x $y]
    } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set previous {}
    }
  }
  return 0
}

# EDIT ROUNDS
# A round opens the incremental global route, which follows every cell that
# is added or moved, and takes the fillers out so that new cells find free
# sites. Layers and adjustments are those of global routing.
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$top_signal_layer 0.10

set fill_masters {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}

# A cell's master, place and the net on each of its pins. Setup repair swaps
# the inputs of a gate in place, and a swapped pin's old wire would end on
# another net's pin unless its nets are routed again.
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
}

proc open_round {} {
  remove_fillers
  global_route -start_incremental
  set placed [dict create]
  foreach inst [$::block getInsts] {
    dict set placed [$inst getName] [cell_state $inst]
  }
  return $placed
}

# Only added, resized, moved and reconnected cells may move: every other cell
# is locked around detailed placement and released after it. Returns the nets
# of those cells.
proc legalize_round {placed} {
  set changed {}
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict get $placed $name] ne [cell_state $inst]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # No padding: a free site on either side of each moved cell let the first
  # round route clean, but the moved cells, leaf clock buffers among them,
  # landed further from where the repairs put them (run P10). A reroute that
  # leaves markers is routed again whole instead (route_round).
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::fill_masters
  global_connect
  check_placement -verbose

  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  report_line "ECO [llength $changed] cells added, resized, moved or reconnected, on [dict size $nets] nets"
  return $nets
}

# A round that stands: its database is written, extracted and read back,
# and its figures reported.
proc keep_round {tag} {
  write_db $::build_dir/eco.odb
  extract_database eco
  read_routed_parasitics eco
  report_checks_summary $tag eco
}

# Returns the markers left. A pin that an untouched net's wires have left
# without an access point stops the router (DRT-1231). The nets on that pin's
# cell then lose their wires too, and the route starts again. At this density
# such retries left 57, 191 and 2,179 markers (runs P8, P9 and T6), so a
# round that stops again, or leaves more markers than the routed database
# had, routes every signal and clock net again from its global route
# (full_route).
proc route_round {nets before} {
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  if {[dict size $nets] > $::whole_route_nets} {
    report_line "ECO [dict size $nets] nets to reroute is over $::whole_route_nets"
    set left [full_route]
  } elseif {[catch {incremental_route $nets} left]} {
    report_line "ECO the incremental reroute stopped: $left"
    set left [full_route]
  } elseif {$left > $before} {
    report_line "ECO the incremental reroute left $left markers against $before"
    set left [full_route]
  }
  # Markers that the whole route leaves get one more pass with the nets
  # around them.
  if {$left > $before && $left <= $::marker_limit} {
    global_route -start_incremental
    set nets [nets_near_markers [read_markers $::build_dir/eco_drc.rpt] [dict create]]
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -allow_congestion
    report_line "ECO $left markers left, [dict size $nets] nets around them routed again"
    if {[catch {incremental_route $nets} left]} {
      report_line "ECO the reroute around the markers stopped: $left"
      set left [expr {$::marker_limit + 1}]
    }
  }
  return $left
}

# Every signal and clock net loses its wires and is routed again from its
# global route, as a first detailed route is; supply nets keep theirs.
proc full_route {} {
  global_route -start_incremental
  set count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  global_route -end_incremental -allow_congestion
  file delete $::build_dir/eco_drc.rpt
  tee -file $::build_dir/eco_full_route.log [router_command]
  set left [markers_left]
  report_line "ECO $count nets routed again whole, $left router markers left"
  return $left
}

# The router's call, one list for the incremental and the whole route.
proc router_command {} {
  return [list detailed_route -output_drc $::build_dir/eco_drc.rpt -or_seed 1 -or_k 1 \
            -droute_end_iter $::iterations -verbose 1]
}

# The markers that the last route left, none if it wrote no report.
proc markers_left {} {
  if {![file exists $::build_dir/eco_drc.rpt]} {
    return 0
  }
  return [llength [read_markers $::build_dir/eco_drc.rpt]]
}

proc incremental_route {nets} {
  set route_log $::build_dir/eco_route.log
  for {set attempt 0} {1} {incr attempt} {
    file delete $::build_dir/eco_drc.rpt
    if {![catch {tee -file $route_log [router_command]} message]} {
      break
    }
    set stream [open $route_log]
    set text [read $stream]
    close $stream
    if {$attempt >= 2 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
      error "detailed route stopped: $message"
    }
    regsub {/[^/]+$} $pin_name {} inst_name
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$::block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "no instance $inst_name for the pin without access point: $message"
    }
    global_route -start_incremental
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set nets [$net getName] $net
      }
    }
    global_route -end_incremental -allow_congestion
    report_line "ECO $pin_name had no access point: the nets of $inst_name are routed again"
  }
  set left [markers_left]
  report_line "ECO [dict size $nets] nets rerouted, $left router markers left"
  return $left
}

# The routed partition reached 19 markers by its 30th iteration, and an ECO
# round from about 2,000 first markers reached none by its 29th.
set iterations 40

# More markers than that are a routing problem, not an ECO: they are left as
# routed and reported.
set marker_limit 100

# A round that reroutes more nets than this routes every net again whole at
# once. The tile's round 1 of run T7 edited 5,636 nets; its incremental
# reroute stopped on a pin without access point, and the retry still held
# 2,578 markers after 25 minutes.
set whole_route_nets 2000

# ROUND 1: SLEW, HOLD AND MARKERS
# The setup margin is raised by the difference between this session and the
# slow corner alone on the endpoints under the margin there, measured before
# any edit (setup_offset).
set placed [open_round]
read_routed_parasitics route
set offset [setup_offset route "ECO round 1"]

# CLOCK TRIM
# Routing moves each leaf by a few ps, so the leaves are trimmed again on the
# routed parasitics, by flavour only (flow/tcl/clock_balance.tcl): no wire
# moves, and the trimmed cells count as unchanged for the reroute. The
# partition's leaves aim at the middle of their window, and the tile's at the
# partition clock pins' mean arrival plus the partition's mean insertion. At
# the tile each partition clock pin's own buffer is trimmed towards the latest
# pin first. Only clk is trimmed; pclk has no insertion target.
source $script_dir/clock_balance.tcl
set trim_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    lappend trim_pins $pin
  }
}
foreach pin [get_pins -quiet -hierarchical {*/rclk */wclk */clk}] {
  if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend trim_pins $pin
  }
}
set trim_leaves [clock_leaf_groups $trim_pins]
set trim_means [leaf_means $trim_leaves]
if {$level eq "afft_tile"} {
  set partition_pins [get_pins -quiet -of_objects [get_cells -filter "ref_name==afft_coset" *] -filter "name==clk"]
  set trunk_leaves [clock_leaf_groups $partition_pins]
  set trunk_means [leaf_means $trunk_leaves]
  set latest [tcl::mathfunc::max {*}[dict values $trunk_means]]
  report_line [leaves_line "ECO partition clock pins before the trim" $trunk_leaves $trunk_means]
  trim_leaves_by_vt $trunk_leaves $latest 1.5 4
  set trunk_means [leaf_means $trunk_leaves]
  report_line [leaves_line "ECO partition clock pins after the trim" $trunk_leaves $trunk_means]
  set stream [open $::env(PARTITION_REPORT)]
  set partition_mean {}
  foreach line [split [read $stream] \n] {
    regexp {insertion at the slow corner .* mean ([0-9.]+) ps} $line -> partition_mean
  }
  close $stream
  if {$partition_mean eq ""} {
    error "no partition insertion in $::env(PARTITION_REPORT)"
  }
  set trim_goal [expr {[tcl::mathop::+ {*}[dict values $trunk_means]] / [dict size $trunk_means] + $partition_mean}]
} else {
  set trim_goal [expr {([sink_quantile $trim_leaves $trim_means 0.03] + [sink_quantile $trim_leaves $trim_means 0.97]) / 2.0}]
}
set trim_means [leaf_means $trim_leaves]
report_line [leaves_line [format "ECO leaves before the trim to %.1f ps" $trim_goal] $trim_leaves $trim_means]
trim_leaves_by_vt $trim_leaves $trim_goal 3.0 8
report_line [leaves_line "ECO leaves after the trim" $trim_leaves [leaf_means $trim_leaves]]
dict for {name inst} $::clock_trim_cells {
  dict set placed $name [cell_state $inst]
}
report_line "ECO [dict size $::clock_trim_cells] clock cells trimmed by flavour"
# The swaps leave the estimator's state behind the timer's (EST-0104), so the
# routed parasitics are read again.
read_routed_parasitics route

# GROUPS OF PINS
# Pins are split into compact groups by halving the longer side of their box.
proc pin_point {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc split_loads {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_loads [lrange $sorted $half end] $limit]]
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  return [list [expr {$x / [llength $points] / $::dbu}] [expr {$y / [llength $points] / $::dbu}]]
}

# CLOCK PIN SLEW
# A clock net that misses the limit has its buffer moved to the centre of its
# sinks, so that the long wire lies ahead of the buffer, where its parent
# drives it. A net with more sinks than a compact leaf carries has them split
# into groups: the first stays on the buffer, and each other gets a copy of
# the buffer fed from the same parent net, so that every sink keeps its depth
# in the tree.
# At the tile, copies on every leaf over the limit loaded the leaves'
# parents up to 290 ps (run T5). There a leaf that misses the limit first has
# its far sinks moved to a nearer leaf of their clock source
# (flow/tcl/clock_leaves.tcl), as the tree stage does for every leaf, and
# only a leaf that still holds more than 8 sinks is split, into groups of 8.
# In runs T8 and T9 those were one or two of the Taylor group's leaves, 14
# to 16 flops over 71 to 80 um at 62 to 85 ps of slew at SS. A leaf that
# took a far sink is among the violators only through that sink's pin, so
# it is not split.
set clock_group_sinks [expr {$level eq "afft_tile" ? 8 : 16}]
set clock_nets [dict create]
set moved_cells [dict create]
set split_pins [clock_slew_violators]
set ::regrouped_buffers {}
set ::regrouped_targets {}
if {$level eq "afft_tile"} {
  source $script_dir/clock_leaves.tcl
  set leaf_names {}
  foreach pin $split_pins {
    lappend leaf_names [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
  }
  if {[llength $leaf_names] && [regroup_far_sinks 15.0 [lsort -unique $leaf_names]]} {
    foreach name $::regrouped_buffers {
      set cell [get_cells -quiet $name]
      if {$cell eq ""} {
        error "the timer finds no clock buffer $name"
      }
      dict set moved_cells $name $cell
    }
    report_line "ECO far sinks of [llength [lsort -unique $leaf_names]] clock leaves moved, [llength $::regrouped_buffers] leaves changed"
  }
}
foreach pin $split_pins {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  if {$level eq "afft_tile" && ([llength [get_pins -of_objects $net -filter "direction==input"]] <= $clock_group_sinks ||
                                [[sta::sta_to_db_inst $cell] getName] in $::regrouped_targets)} {
    continue
  }
  if {[get_property $cell is_buffer]} {
    dict set clock_nets [get_full_name $net] [list $net $cell]
  }
}
set copies 0
dict for {name entry} $clock_nets {
  lassign $entry net cell
  set buffer [sta::sta_to_db_inst $cell]
  set input_net [[$buffer findITerm A] getNet]
  set sinks [lmap pin [get_pins -of_objects $net -filter "direction==input"] {pin_point $pin}]
  set groups [split_loads $sinks $clock_group_sinks]
  foreach group $groups index [lsearch -all $groups *] {
    if {$index == 0} {
      set target $buffer
      dict set moved_cells [get_full_name $cell] $cell
    } else {
      set target [odb::dbInst_create $block [$buffer getMaster] eco_clock_copy_$copies]
      set copy_net [odb::dbNet_create $block eco_clock_copy_net_$copies]
      $copy_net setSigType CLOCK
      [$target findITerm A] connect $input_net
      [$target findITerm Y] connect $copy_net
      foreach point $group {
        set iterm [sta::sta_to_db_pin [lindex $point 0]]
        $iterm disconnect
        $iterm connect $copy_net
      }
      dict set moved_cells eco_clock_copy_$copies [get_cells eco_clock_copy_$copies]
      incr copies
    }
    lassign [centre $group] x y
    set box [$target getBBox]
    $target setLocation [expr {round($x * $dbu - [$box getDX] / 2.0)}] [expr {round($y * $dbu - [$box getDY] / 2.0)}]
    $target setPlacementStatus PLACED
  }
  report_line "ECO clock buffer [$buffer getName] moved to the centre of its sinks on $name, [llength $sinks] sinks in [llength $groups] groups"
}

# The moved buffers' own nets are estimated where they now lie.
if {[dict size $moved_cells]} {
  read_routed_parasitics route
  dict for {name cell} $moved_cells {
    foreach net [get_nets -of_objects [get_pins -of_objects $cell]] {
      est::estimate_parasitic_net $net
    }
  }
}

# repair_design judges a wire by the per-layer estimate, about half the
# resistance that extraction finds on long routed wires, and leaves them as
# they are. So each net over the limit on its routed wire is mended here. A
# net with few loads gets one repeater halfway between its driver and the
# centre of its loads. A net with more loads than one buffer should drive has
# them split into compact groups, by halving the longer side of their box,
# and each group gets a buffer at its centre. New nets get names of their
# own: a SPEF reader takes a name that a net shares with an instance for the
# instance, and leaves the net unannotated.
# Returns the number of repeaters added.
set repeater_cell BUFx4_ASAP7_75t_L
set group_loads 12
proc repair_slew_violators {} {
  global dbu repeater_cell group_loads
  set added 0
  set data_nets [dict create]
  set clock_repeaters {}
  foreach name [slew_violators $::slew_margin] {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports $name]
    }
    # On a clock network, only a buffer's input gets a repeater, a clock
    # buffer halfway along its wire. It delays that branch alone, by about
    # 20 ps. Other clock pins keep their tree.
    if {[llength [get_property $object clocks]]} {
      if {[get_property $object direction] eq "input" && [get_property [get_cells -quiet -of_objects $object] is_buffer] == 1} {
        lappend clock_repeaters $object
      } else {
        report_line "ECO $name is on a clock network and gets no repeater"
      }
      continue
    }
    set net [get_nets -of_objects $object]
    dict set data_nets [get_full_name $net] $net
  }

  foreach pin $clock_repeaters {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    lassign [lrange [pin_point $driver] 1 2] driver_x driver_y
    lassign [lrange [pin_point $pin] 1 2] load_x load_y
    set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
    set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
    insert_buffer -load_pins $pin -buffer_cell BUFx12f_ASAP7_75t_L -location [list $x $y] \
      -buffer_name eco_clock_repeater -net_name eco_clock_repeater_net
    incr added
    report_line [format "ECO clock repeater for %s at (%.1f, %.1f) um" [get_full_name $pin] $x $y]
  }

  dict for {name net} $data_nets {
    set loads [lmap pin [get_pins -of_objects $net -filter "direction==input"] {pin_point $pin}]
    if {[llength $loads] > $group_loads} {
      set groups [split_loads $loads $group_loads]
      foreach group $groups {
        insert_buffer -load_pins [lmap point $group {lindex $point 0}] -buffer_cell $repeater_cell \
          -location [centre $group] -buffer_name eco_split -net_name eco_split_net
        incr added
      }
      report_line "ECO [llength $loads] loads of $name split into [llength $groups] buffered groups"
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers]} {
      set source [lrange [pin_point [lindex $drivers 0]] 1 2]
    } else {
      set box [[sta::sta_to_db_port [get_ports -of_objects $net]] getBBox]
      set source [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
      set box [[sta::sta_to_db_port $port] getBBox]
      lappend loads [list $port [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    if {![llength $loads]} {
      report_line "ECO $name has no load and gets no repeater"
      continue
    }
    lassign [centre $loads] x y
    set x [expr {([lindex $source 0] / $dbu + $x) / 2.0}]
    set y [expr {([lindex $source 1] / $dbu + $y) / 2.0}]
    insert_buffer -net $net -buffer_cell $repeater_cell -location [list $x $y] \
      -buffer_name eco_repeater -net_name eco_repeater_net
    incr added
    report_line [format "ECO repeater on %s at (%.1f, %.1f) um" $name $x $y]
  }
  return $added
}
repair_slew_violators

# PORT BUFFERS
# Sign-off wants a buffer or an inverter between each port and the logic,
# registers included, and timing repair removes buffers, port buffers among
# them. An input's other loads are moved behind a new buffer beside its pin;
# an output that a gate or register drives gets a buffer beside its pin too.
# Clock and supply ports are left alone, and so are the test controls, which
# case analysis holds in every mode.
set port_buffer_cell BUFx4_ASAP7_75t_R
proc is_buffer_pin {pin} {
  return [regexp {^(BUF|HB|INV)} [get_property [get_cells -of_objects $pin] ref_name]]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set name [$bterm getName]
  if {$name in {scan_en test_mode}} {
    continue
  }
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} {
    error "port $name: the timer finds no net [$net getName]"
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set loads {}
    foreach pin [get_pins -of_objects $sta_net -filter "direction==input"] {
      if {![is_buffer_pin $pin]} {
        lappend loads $pin
      }
    }
    if {![llength $loads]} {
      continue
    }
    insert_buffer -load_pins $loads -buffer_cell $port_buffer_cell -location [list $x $y] \
      -buffer_name eco_port_buffer -net_name eco_port_net
  } else {
    set drivers [get_pins -quiet -of_objects $sta_net -filter "direction==output"]
    if {![llength $drivers] || [is_buffer_pin [lindex $drivers 0]]} {
      continue
    }
    insert_buffer -net $sta_net -buffer_cell $port_buffer_cell -location [list $x $y] \
      -buffer_name eco_port_buffer -net_name eco_port_net
  }
  report_line [format "ECO port buffer on %s at (%.1f, %.1f) um" $name $x $y]
}

# Hold with both corners loaded
repair_timing -hold -hold_margin $hold_margin

# Port buffers and hold buffers lengthen the port paths, whose budgets leave
# little room, so setup is repaired after them. Buffers are kept, the port
# buffers among them.
repair_timing -setup -setup_margin [expr {$setup_margin + $offset}] -skip_buffer_removal -skip_gate_cloning -repair_tns 100
set nets [legalize_round $placed]

# A tile database routed before M7 was obstructed over the partitions, or
# before the sensor keep-out's edges had their strips, gets those
# obstructions here (flow/tcl/tile_blockages.tcl), and its nets on M7 over a
# partition or on a strip are routed again.
if {$level eq "afft_tile"} {
  source $script_dir/tile_blockages.tcl
  set added [block_partition_tops]
  set over [nets_over_partitions]
  report_line "ECO $added M7 obstructions added over the partitions, [dict size $over] nets on M7 over a partition"
  set nets [dict merge $nets $over]
  set added [keep_out_strips]
  set strip_nets [nets_on_strips $::keep_out_strips]
  report_line "ECO $added obstructions added along the sensor keep-out's edges, [dict size $strip_nets] nets on them"
  set nets [dict merge $nets $strip_nets]
}

set markers_file $build_dir/route_drc.rpt
if {![file exists $markers_file]} {
  error "no router markers in $markers_file"
}
set markers [read_markers $markers_file]
set before [llength $markers]

# Every signal net with a wire within 1 um of a marker is routed again, not
# only the nets that the marker names.
proc nets_near_markers {markers nets} {
  set boxes {}
  foreach marker $markers {
    lassign $marker names layer x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $::dbu}] [expr {$y0 - $::dbu}] [expr {$x1 + $::dbu}] [expr {$y1 + $::dbu}]]
    foreach name $names {
      set net [find_net $name]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  if {[llength $boxes]} {
    foreach net [$::block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [wire_in_boxes [$net getWire] $boxes]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

if {$before > $marker_limit} {
  report_line "ECO $before router markers is over $marker_limit, so only the edited nets are rerouted"
} elseif {$before} {
  set nets [nets_near_markers $markers $nets]
  report_line "ECO $before router markers left, [dict size $nets] nets to reroute with those around them"
}
set after [route_round $nets $before]

# An ECO that leaves more markers than it found is dropped, and the routed
# database stands.
if {$after > $before} {
  report_line "ECO $after markers against $before before, so the routed database stands"
  file copy -force $build_dir/route.odb $build_dir/eco.odb
  file copy -force $markers_file $build_dir/eco_drc.rpt
  file mtime $build_dir/eco.odb [clock seconds]
} else {
  keep_round "ECO round 1"

  # ROUND 2: HOLD, SLEW AND SETUP ON THE ROUTED ROUND 1
  # Rerouting moves hold by a few ps, the moved clock buffers were estimated,
  # and this session times the ports against a register chosen for both
  # corners, so hold is judged again in a session of each corner alone, and
  # setup in one of the slow corner alone, as sign-off judges them. Each
  # hold endpoint under its target gets delay buffers at its pin, enough to
  # reach the margin, where its setup slack can pay for them. A BUFx2 adds
  # about 12 ps at the fast corner and 20 ps at the slow one, and costs at
  # most 30 ps of setup; an endpoint under its target at both corners gets
  # the larger count. Round 1's
  # whole reroute left new slew misses (21 pins on one net of 136 loads,
  # run T7), and setup at the slow corner alone read 25 ps under this
  # session's figure on a port path (out_tready), so data slew and setup are
  # repaired here as in round 1, setup with the margin raised by the largest
  # difference between the two sessions on the endpoints under the margin.
  # The round stands only if it leaves no more markers than the first.
  set hold_cell BUFx2_ASAP7_75t_R
  set hold_buffer_delay {fast 10 slow 20}
  set hold_buffer_setup 30
  set hold_ends [dict create]
  foreach corner {fast slow} {
    lassign [read_hold_ends eco $corner] worst ends
    foreach end $ends {
      lassign $end name slack extra
      set count [expr {int(ceil(($hold_margin + $extra - $slack) / [dict get $hold_buffer_delay $corner]))}]
      if {![dict exists $hold_ends $name] || [lindex [dict get $hold_ends $name] 0] < $count} {
        dict set hold_ends $name [list $count $slack $corner]
      }
    }
  }
  lassign [read_setup_ends eco] setup_worst setup_ends
  set slew_names [slew_violators]
  if {[dict size $hold_ends] || [llength $setup_ends] || [llength $slew_names]} {
    set placed [open_round]
    read_routed_parasitics eco
    set offset [setup_offset eco "ECO round 2"]
    dict for {name entry} $hold_ends {
      lassign $entry buffers slack corner
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        report_line "ECO $name is no pin and gets no hold buffer"
        continue
      }
      if {[get_property $pin slack_max] < $buffers * $hold_buffer_setup} {
        report_line "ECO $name keeps $slack ps of hold, since its setup slack can't pay for $buffers buffers"
        continue
      }
      for {set i 0} {$i < $buffers} {incr i} {
        insert_buffer -load_pins $pin -buffer_cell $hold_cell -buffer_name eco_hold -net_name eco_hold_net
      }
      report_line "ECO $buffers hold buffers at $name, which had $slack ps at the $corner corner"
    }
    report_line "ECO round 2: [repair_slew_violators] repeaters for data slew"
    if {[llength $setup_ends]} {
      repair_timing -setup -setup_margin [expr {$setup_margin + $offset}] -skip_buffer_removal -skip_gate_cloning -repair_tns 100
    }
    set nets [legalize_round $placed]
    set left [route_round $nets $after]
    if {$left > $after} {
      report_line "ECO round 2 leaves $left markers against $after, so round 1 stands"
    } else {
      keep_round "ECO round 2"

      # ROUND 3: DATA SLEW
      # Round 2's reroute can leave new slew misses, which no later round
      # would see (T15: 6 pins on one net, up to 340.9 ps against 320). A
      # last round gives them repeaters alone, and stands only if it leaves
      # no more markers.
      if {[llength [slew_violators]]} {
        set placed [open_round]
        read_routed_parasitics eco
        report_line "ECO round 3: [repair_slew_violators] repeaters for data slew"
        set nets [legalize_round $placed]
        set round2_left $left
        set left [route_round $nets $round2_left]
        if {$left > $round2_left} {
          report_line "ECO round 3 leaves $left markers against $round2_left, so round 2 stands"
        } else {
          keep_round "ECO round 3"
        }
      }
    }
  }
}
close $report
stage_done eco
