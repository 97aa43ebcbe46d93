name,figure,value
afft_coset,bench_codeword_cycles,3348
afft_coset,bench_workload_from_ns,14564
afft_coset,bench_workload_to_ns,27956
afft_coset,cell_area_um2,5853.04
afft_coset,core_area_um2,15758.9
afft_coset,die_area_um2,15846.9
afft_coset,excepted_endpoints,0
afft_coset,exceptions,4
afft_coset,hold_slack_ns,-0.007102
afft_coset,period_ns,1
afft_coset,power_mw,84.078
afft_coset,setup_slack_ns,0.009663
afft_coset,synth_cells,35829
afft_coset,timed_endpoints,20550
afft_coset,wire_length_um,328548
