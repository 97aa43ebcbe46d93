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

# BUDGETS
# The port budgets that the level was closed to go beside its views.
file mkdir $::env(VIEWS_DIR)
if {[lindex $corners 0] eq "slow"} {
  write_sdc $::env(VIEWS_DIR)/${level}_budgets.sdc
}

# OUTPUT LOADS
# The SDC's 10 fF output load stays in the nets' reduced parasitics, which
# the SDC's own timing (the mean clock arrival) caches, and the model writer
# then put the driver's delay into that load into every clock-to-output arc
# on top of the load table: +51 ps at SS and +25 ps at FF on the partition's
# result outputs (views of run P11), so the tile read their hold 64.5 ps
# better than flat timing. The load goes, and the parasitics are read again.
set_load 0 [all_outputs]
switch $source {
  final {
    read_spef $build_dir/abstract_$corners.spef
  }
  groute {
    estimate_parasitics -global_routing
  }
  default {
    estimate_parasitics -placement
  }
}

# TIMING VIEW
# One corner per session: with several loaded, every view takes the slow
# clock-to-output. The SDC is read without input drivers, which the model
# writer would otherwise fold into every arc.
set corner [lindex $corners 0]
set_clock_latency -source 0 [all_clocks]
file mkdir $build_dir/views_raw
set raw $build_dir/views_raw/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $raw

# VIEW MARGINS
# The view as written leaves out the derates and the input slew that flat
# timing applies inside the block (flow/tcl/view_margins.tcl); the margins
# measured here go into its setup and hold constraints. The input slew is the
# 90th percentile of the slews at the partition input pins of the four copies
# in the routed tile of run T11 (signoff's extraction), rounded up.
source [file dirname [info script]]/view_margins.tcl
set input_slew [dict get {slow 75 fast 55 typical 60} $corner]
set margins [view_margins $input_slew [view_related $raw]]
view_margins_write $::env(VIEWS_DIR)/${level}_${corner}_margins.txt $margins $corner $input_slew
set changed [view_patch $raw $::env(VIEWS_DIR)/${level}_$corner.lib $margins]
set largest 0.0
dict for {pin by_check} $margins {
  dict for {check by_edge} $by_check {
    dict for {edge margin} $by_edge {
      set largest [expr {max($largest, $margin)}]
    }
  }
}
puts "VIEW MARGINS $corner: [dict size $margins] pins, $changed constraints changed, largest [format %.1f $largest] ps"

# PHYSICAL VIEW
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$level.lef
}
stage_done abstract_$corner
