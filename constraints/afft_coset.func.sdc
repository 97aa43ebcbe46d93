# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# The flow sets SDC_FREE_TEST=1 so that shift paths get hold repair as well.
if {![info exists ::env(SDC_FREE_TEST)] || !$::env(SDC_FREE_TEST)} {
  # Functional mode: scan shift off, clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode, as set at the tile.
  set_case_analysis 0 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file views are typical only, so they carry a 10% derate.
set regfiles [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $regfiles
set_timing_derate -late 1.10 -cell_delay $regfiles

# DRIVERS AND LOADS
# Timing views are written with SDC_OMIT_DRIVERS=1, because the model writer
# folds the clock port's driver into every arc.
if {![info exists ::env(SDC_OMIT_DRIVERS)] || !$::env(SDC_OMIT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE CLOCK
# The tile registers both sides of every functional port, so each side gets
# part of the period. The outside delays are the tile's share, measured per
# port group on the routed tile with the worst of the four copies.
set core [at_mean_arrival clk]

# Broadcast, configuration and reset, result and status, scan chains
# Scan data is not captured in this mode.
source [file join [file dirname [info script]] afft_coset.func.budgets.tcl]
