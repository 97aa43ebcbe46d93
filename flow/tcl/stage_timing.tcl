read_db $::env(BUILD_DIR)/$::env(STAGE).odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/stage_reports.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set stage $::env(STAGE)
set mode $::env(MODE)

# The reference register is picked from placement parasitics, whose clock nets
# only take the clock wire model once the SDC has named the clock.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

set report [open $build_dir/${stage}_report.txt a]
report_slack $report "[string toupper $stage] $mode:"
if {$mode eq "func"} {
  report_insertion $report "[string toupper $stage] $mode:"
  write_paths $build_dir/${stage}_paths.txt
}
close $report
stage_done ${stage}_timing_$mode
