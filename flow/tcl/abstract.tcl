set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "place"}]
read_db $::env(BUILD_DIR)/$source.odb
source [file dirname [info script]]/setup.tcl
source $platform_dir/setRC.tcl
switch $source {
  final {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/abstract_$corners.spef
    read_spef $build_dir/abstract_$corners.spef
    set ::clock_tree_built 1
  }
  groute {
    estimate_parasitics -global_routing
    set ::clock_tree_built 1
  }
  default {
    estimate_parasitics -placement
  }
}
read_sdc $::env(SDC)

# TIMING VIEW
# One corner per session: with several loaded, every view takes the slow
# clock-to-output. The SDC is read without input drivers, which the model
# writer would otherwise fold into every arc.
set corner [lindex $corners 0]
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(VIEWS_DIR)/${level}_$corner.lib

# PHYSICAL VIEW AND BUDGETS
# The port budgets that the level was closed to go beside its views.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$level.lef
  write_sdc $::env(VIEWS_DIR)/${level}_budgets.sdc
}
stage_done abstract_$corner
