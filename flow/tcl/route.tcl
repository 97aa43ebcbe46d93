read_db $::env(BUILD_DIR)/groute.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stage_reports.tcl
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# FILL
# Fillers and decaps close every row before detailed routing, so the router
# sees their shapes. Each gap takes the Vt of its neighbours, so every Vt in
# use needs its own.
set fill_masters {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# DETAILED ROUTE
# Iterations are capped (ROUTE_ITERATIONS). The partition's first route came
# down to 19 markers by the 30th and sat at 15 from the 34th, with a single
# stubborn-tile iteration then taking about an hour, so what is left goes to
# the ECO stage.
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
detailed_route -output_drc $build_dir/route_drc.rpt -output_maze $build_dir/route_maze.log \
  -or_seed 1 -or_k 1 -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 10 -verbose 1

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check finds nothing
# to repair. It runs so that the log shows it.
check_antennas -report_file $build_dir/route_antennas.rpt

set report [open $build_dir/route_report.txt w]
set drc_count 0
if {[file exists $build_dir/route_drc.rpt]} {
  set stream [open $build_dir/route_drc.rpt]
  foreach line [split [read $stream] \n] {
    if {[string match "violation type:*" $line]} {
      incr drc_count
    }
  }
  close $stream
}
puts $report "ROUTE detailed route violations $drc_count"
puts "ROUTE detailed route violations $drc_count"
close $report

write_db $build_dir/route.odb
stage_done route
