name,figure,value
afft_coset,bench_codeword_cycles,3348
afft_coset,bench_workload_from_ns,14564
afft_coset,bench_workload_to_ns,27956
afft_coset,cell_area_um2,5776.46
afft_coset,core_area_um2,15405.8
afft_coset,die_area_um2,15490.6
afft_coset,excepted_endpoints,0
afft_coset,exceptions,4
afft_coset,hold_slack_ns,0.008263
afft_coset,period_ns,1
afft_coset,power_mw,84.2421
afft_coset,setup_slack_ns,0.029553
afft_coset,synth_cells,35850
afft_coset,timed_endpoints,20550
afft_coset,wire_length_um,316198
afft_tile,bench_codeword_cycles,3348
afft_tile,bench_workload_from_ns,14564
afft_tile,bench_workload_to_ns,27956
afft_tile,cell_area_um2,9225.82
afft_tile,core_area_um2,111357
afft_tile,die_area_um2,111857
afft_tile,excepted_endpoints,3240
afft_tile,exceptions,20
afft_tile,hold_slack_ns,0.007831
afft_tile,max_delays_ns,6
afft_tile,period_ns,1
afft_tile,power_mw,384.094
afft_tile,setup_slack_ns,0.001835
afft_tile,synth_cells,38836
afft_tile,timed_endpoints,54831
afft_tile,wire_length_um,584115
