# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 100 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# The flow sets SDC_FREE_TEST=1 so that shift paths get hold repair as well.
if {![info exists ::env(SDC_FREE_TEST)] || !$::env(SDC_FREE_TEST)} {
  # Functional mode: scan shift off, clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: both resets pass through their synchronizers.
  set_case_analysis 0 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they carry a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# The partition's register files are present only when the tile is read flat.
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

# DRIVERS AND LOADS
# Timing views are written with SDC_OMIT_DRIVERS=1, because the model writer
# folds the clock port's driver into every arc.
if {![info exists ::env(SDC_OMIT_DRIVERS)] || !$::env(SDC_OMIT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE CLOCK
set core [at_mean_arrival clk]

# Input stream
set stream_in [get_ports {in_tdata[*] in_tvalid in_tlast}]
set_input_delay {*}$core -max 400 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 400 [get_ports in_tready]
set_output_delay {*}$core -min 0 [get_ports in_tready]

# Output stream
set_input_delay {*}$core -max 500 [get_ports out_tready]
set_input_delay {*}$core -min 0 [get_ports out_tready]
set stream_out [get_ports {out_tdata[*] out_tvalid out_tlast}]
set_output_delay {*}$core -max 500 $stream_out
set_output_delay {*}$core -min 0 $stream_out

# Core scan chains
# Scan data is not captured in this mode. 300 ps outside leaves a partition's
# chain ends 250 ps of tile wire within the partition's own 550 ps budget.
set core_scan_in {}
set core_scan_out {}
foreach chain {0 1 2 3 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 300 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 300 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Core reset
# rst_n is asynchronous and reaches only the first flop of u_reset_core. The
# bound keeps that wire short.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
# Its edges are unrelated to clk, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]

# APB CLOCK
set apb [at_mean_arrival pclk]

# APB slave
set apb_in [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb -max 2000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 2000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# APB scan chain
set_input_delay {*}$apb -max 300 [get_ports {scan_in[4]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$apb -max 300 [get_ports {scan_out[4]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[4]}]

# APB reset
# presetn is asynchronous and reaches only the first flop of u_reset_apb. The
# bound keeps that wire short.
set_max_delay -ignore_clock_latency 1000 -from [get_ports presetn]
# Its edges are unrelated to pclk, so no hold check applies.
set_false_path -hold -from [get_ports presetn]

# The flow leaves test_mode free, which opens the resets' test-mode bypass to
# the port gates. Those port-to-port paths get the shift mode's bound there,
# so that repair does not chase a path that the functional mode disables.
if {[info exists ::env(SDC_FREE_TEST)] && $::env(SDC_FREE_TEST)} {
  set_max_delay -ignore_clock_latency 5000 -from [get_ports {rst_n presetn}] -to [all_outputs]
}

# CLOCK CROSSINGS
# Core to APB: status and the acknowledge enter two-flop synchronizers, and the
# acknowledge's data is held until the handshake samples it. One core period
# bounds the skew between bits.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so no hold check applies.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# APB to core: the request enters a two-flop synchronizer and its data is held
# until the handshake samples it. One core period bounds the skew between bits.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold check applies.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
