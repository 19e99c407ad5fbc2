name,figure,value
pallene,bench_fft_end_ns,689816
pallene,bench_fft_start_ns,606081
pallene,bench_latency_cycles,16
pallene,bench_prs_cycles,26282
pallene,bench_tap_end_ns,578005
pallene,bench_tap_start_ns,558545
pallene,cell_area_um2,624326
pallene,core_area_um2,4.37495e+06
pallene,die_area_um2,8.41279e+06
pallene,excepted_endpoints,11604
pallene,exceptions,33
pallene,hold_slack_ns,0.036575
pallene,max_delays_ns,23
pallene,period_ns,10
pallene,power_mw,100.14
pallene,setup_slack_ns,0
pallene,synth_cells,29296
pallene,timed_endpoints,28056
pallene,wire_length_um,2.32715e+06
