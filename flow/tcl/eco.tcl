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
  foreach source [lrange [string trim $line] 1 end] {
    if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS VDDA}} {
      dict set nets [string map {\\ {}} $name] 1
    }
  }
}
close $stream
puts "ECO [dict size $nets] nets in the router's markers"

if {[dict size $nets]} {
  set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
  global_route -start_incremental
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of the markers is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $build_dir/eco_drc.rpt -or_seed 1 -or_k 1 -droute_end_iter 20 -verbose 1
}

set drc_count 0
if {[file exists $build_dir/eco_drc.rpt]} {
  set stream [open $build_dir/eco_drc.rpt]
  foreach line [split [read $stream] \n] {
    if {[string match "violation type:*" $line]} {
      incr drc_count
    }
  }
  close $stream
}
set report [open $build_dir/eco_report.txt w]
puts $report "ECO [dict size $nets] nets rerouted, router violations after $drc_count"
close $report
puts "ECO [dict size $nets] nets rerouted, router violations after $drc_count"

write_db $build_dir/eco.odb
stage_done eco
