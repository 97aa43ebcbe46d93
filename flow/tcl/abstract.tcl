read_db $::env(BUILD_DIR)/place.odb
source [file dirname [info script]]/setup.tcl
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# TIMING VIEW
# One corner per session: with several loaded, every view takes the slow
# clock-to-output. The SDC is read without input drivers, which the model
# writer would otherwise fold into every arc.
set corner [lindex $corners 0]
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(VIEWS_DIR)/${level}_$corner.lib

# PHYSICAL VIEW
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$level.lef
}
stage_done abstract_$corner
