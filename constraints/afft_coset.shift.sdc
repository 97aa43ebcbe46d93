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
# Functional ports keep their func budgets, which the 10 ns period meets with
# room to spare.
set core [at_mean_arrival clk]

# Broadcast, configuration and reset
set inputs [get_ports {bc_valid bc_first bc_data[*] cfg_valid cfg_addr[*] cfg_data[*] rst_n}]
set_input_delay {*}$core -max 550 $inputs
set_input_delay {*}$core -min 0 $inputs

# Result and status
set_input_delay {*}$core -max 550 [get_ports res_credit]
set_input_delay {*}$core -min 0 [get_ports res_credit]
set outputs [get_ports {res_valid res_last res_data[*] coset_idle coset_error}]
set_output_delay {*}$core -max 550 $outputs
set_output_delay {*}$core -min 0 $outputs

# Scan chains
# The tile gives the tester 6 ns of the 10 ns shift period and its own wire up
# to 2 ns, so 8 ns lie outside the partition and 2 ns inside, ample for a
# chain end within 150 um of the pins.
set_input_delay {*}$core -max 8000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 8000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
