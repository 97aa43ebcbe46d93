# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode, as set at the tile.
set_case_analysis 1 [get_ports test_mode]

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
# The outside delays are the tile's share in this mode, measured per port
# group on the routed tile with the worst of the four copies. The tile gives
# the tester 6 ns of the 10 ns shift period, and the chain ends add the
# tile's own wire.
set core [at_mean_arrival clk]

# Broadcast, configuration and reset, result and status, scan chains
source [file join [file dirname [info script]] afft_coset.shift.budgets.tcl]
