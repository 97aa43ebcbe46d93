set database $::env(EXTRACT_DATABASE)
set check [expr {[info exists ::env(EXTRACT_CHECK)] ? $::env(EXTRACT_CHECK) : "hold"}]
read_db $::env(BUILD_DIR)/$database.odb
source [file dirname [info script]]/setup.tcl
source $platform_dir/setRC.tcl

# ROUTED PARASITICS
# The hold session extracts; the setup session reads what it wrote.
if {$check eq "hold"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$database.spef
} elseif {$check ne "setup"} {
  error "EXTRACT_CHECK is hold or setup, not $check"
}

# HOLD AT EITHER CORNER, SETUP AT THE SLOW ONE
# Port budgets count from the register nearest the mean clock arrival, and a
# session of one corner alone finds the same register as sign-off does.
# The functional mode is read as written, and its hold paths include those of
# the shift mode. The worst slack comes first, then every endpoint under the
# target.
read_spef $build_dir/$database.spef
set ::env(SDC_FREE_TEST) 0
set ::clock_tree_built 1
read_sdc $::env(SDC)
# Hold paths that leave a partition output are held to a target raised by
# PARTITION_HOLD_EXTRA, since the partition's view gives their launch its
# late delay alone. Each line gives the endpoint, its slack and the extra.
proc write_hold_ends {file_name} {
  set stream [open $file_name w]
  puts $stream "worst [sta::format_time [sta::worst_slack_cmd min] 3]"
  set extra $::env(PARTITION_HOLD_EXTRA)
  set ends [dict create]
  foreach end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                 -slack_max $::env(HOLD_TARGET)] {
    dict set ends [get_full_name [$end pin]] [list [sta::format_time [$end slack] 3] 0]
  }
  set outputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name==afft_coset" *] -filter "direction==output"]
  if {[llength $outputs] && $extra > 0} {
    foreach end [find_timing_paths -path_delay min -through $outputs -group_path_count 10000 -endpoint_path_count 1 \
                   -slack_max [expr {$::env(HOLD_TARGET) + $extra}]] {
      dict set ends [get_full_name [$end pin]] [list [sta::format_time [$end slack] 3] $extra]
    }
  }
  dict for {name entry} $ends {
    puts $stream "$name [join $entry]"
  }
  close $stream
}

if {$check eq "hold"} {
  write_hold_ends $build_dir/${database}_hold.txt
} else {
  set stream [open $build_dir/${database}_setup.txt w]
  puts $stream "worst [sta::format_time [sta::worst_slack_cmd max] 3]"
  foreach end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                 -slack_max $::env(SETUP_TARGET)] {
    puts $stream "[get_full_name [$end pin]] [sta::format_time [$end slack] 3]"
  }
  close $stream
  write_hold_ends $build_dir/${database}_hold_slow.txt
}
