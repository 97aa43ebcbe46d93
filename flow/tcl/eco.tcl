read_db $::env(BUILD_DIR)/route.odb
source [file dirname [info script]]/setup.tcl
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# NETS IN VIOLATION
# Signal nets named by the router's last markers lose their wires and are
# routed again, with a fresh global route for them first. Supply nets and
# instances in a marker are left as they are.
set markers $build_dir/route_drc.rpt
if {![file exists $markers]} {
  error "no router markers in $markers"
}
set nets [dict create]
set stream [open $markers]
foreach line [split [read $stream] \n] {
  if {![string match "*srcs:*" $line]} {
    continue
  }
  # Names keep their escaped brackets, so the line is split by hand.
  foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
    if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS VDDA}} {
      dict set nets $name 1
    }
  }
}
close $stream
puts "ECO [dict size $nets] nets in the router's markers"

# More nets than that are a routing problem, not an ECO: they are left as
# routed and reported.
set eco_limit 500
if {[dict size $nets] > $eco_limit} {
  puts "ECO [dict size $nets] nets is over $eco_limit, so none is rerouted"
  set nets [dict create]
}
if {[dict size $nets]} {
  set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
  global_route -start_incremental
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "net $name of the markers is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $build_dir/eco_drc.rpt -or_seed 1 -or_k 1 -droute_end_iter 5 -verbose 1
}

proc count_markers {file_name} {
  set count 0
  set stream [open $file_name]
  foreach line [split [read $stream] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $stream
  return $count
}
set before [count_markers $markers]
set after $before
if {[file exists $build_dir/eco_drc.rpt] && [dict size $nets]} {
  set after [count_markers $build_dir/eco_drc.rpt]
}

# An ECO that leaves more markers than it found is dropped, and the routed
# database stands. In the partition's first pass, rerouting 19 nets in the
# pin band left 42 markers after 20 iterations.
set report [open $build_dir/eco_report.txt w]
if {$after > $before} {
  set line "ECO [dict size $nets] nets rerouted, $after markers against $before before, so the routed database stands"
  file copy -force $build_dir/route.odb $build_dir/eco.odb
  file copy -force $markers $build_dir/eco_drc.rpt
  file mtime $build_dir/eco.odb [clock seconds]
} else {
  set line "ECO [dict size $nets] nets rerouted, $after markers against $before before"
  write_db $build_dir/eco.odb
}
puts $report $line
puts $line
close $report
stage_done eco
