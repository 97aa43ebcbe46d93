# Run record support (runs/ninth_pass.rst): the clock path to one register file
# of each partition copy in a flat session, with checks/flat_timing/flat_design.tcl
# and the environment of make own-insertion (FLAT_CORNER=slow).
source checks/flat_timing/flat_design.tcl
set ::env(SDC_OMIT_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
if {$parasitics} { read_parasitics }
foreach pin {u_coset0/u_bank1.u_macro/rclk u_coset1/u_bank1.u_macro/rclk u_coset2/u_bank1.u_macro/rclk u_coset3/u_bank1.u_macro/rclk} {
  puts "=== $pin [get_property [get_pins $pin] arrival_max_rise]"
  report_checks -from [get_pins $pin] -format full_clock_expanded -path_delay max -fields {cap slew fanout} -digits 1
}
