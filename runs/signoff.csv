name,figure,value
pallene,bench_fft_end_ns,689816
pallene,bench_fft_start_ns,606081
pallene,bench_latency_cycles,16
pallene,bench_prs_cycles,26282
pallene,bench_tap_end_ns,578005
pallene,bench_tap_start_ns,558545
pallene,cell_area_um2,654819
pallene,core_area_um2,4.37495e+06
pallene,die_area_um2,8.41279e+06
pallene,excepted_endpoints,11594
pallene,exceptions,33
pallene,hold_slack_ns,0.01676
pallene,max_delays_ns,18
pallene,period_ns,10
pallene,power_mw,104.574
pallene,setup_slack_ns,0
pallene,synth_cells,29569
pallene,timed_endpoints,27889
pallene,wire_length_um,2.44693e+06
pallene-eco1,bench_fft_end_ns,689816
pallene-eco1,bench_fft_start_ns,606081
pallene-eco1,bench_latency_cycles,16
pallene-eco1,bench_prs_cycles,26282
pallene-eco1,bench_tap_end_ns,578005
pallene-eco1,bench_tap_start_ns,558545
pallene-eco1,cell_area_um2,654819
pallene-eco1,core_area_um2,4.37495e+06
pallene-eco1,die_area_um2,8.41279e+06
pallene-eco1,excepted_endpoints,11596
pallene-eco1,exceptions,33
pallene-eco1,hold_slack_ns,0.01676
pallene-eco1,max_delays_ns,18
pallene-eco1,period_ns,10
pallene-eco1,power_mw,104.58
pallene-eco1,setup_slack_ns,0
pallene-eco1,synth_cells,29354
pallene-eco1,timed_endpoints,27893
pallene-eco1,wire_length_um,2.44867e+06
