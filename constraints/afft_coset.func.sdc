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
# 550 ps of the period and the spine wire lives in the tile's share.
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
# Scan data is not captured in this mode. The chain ends take the same
# 550 ps as the functional ports.
set_input_delay {*}$core -max 550 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 550 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
