name,figure,value
ntt_engine,bench_column_cycles,3934
ntt_engine,bench_idle_from_ns,94619.3
ntt_engine,bench_idle_to_ns,97925.8
ntt_engine,bench_peak_from_ns,86119
ntt_engine,bench_peak_to_ns,87078.1
ntt_engine,cell_area_um2,2738.37
ntt_engine,core_area_um2,84024.7
ntt_engine,die_area_um2,134499
ntt_engine,excepted_endpoints,5494
ntt_engine,exceptions,14
ntt_engine,hold_slack_ns,0.005751
ntt_engine,max_delays_ns,57.875
ntt_engine,period_ns,0.9375
ntt_engine,power_mw,144.889
ntt_engine,setup_slack_ns,0.041949
ntt_engine,synth_cells,14256
ntt_engine,timed_endpoints,32495
ntt_engine,wire_length_um,623070
ntt_lane,bench_column_cycles,3934
ntt_lane,bench_idle_from_ns,94619.3
ntt_lane,bench_idle_to_ns,97925.8
ntt_lane,bench_peak_from_ns,86119
ntt_lane,bench_peak_to_ns,87078.1
ntt_lane,cell_area_um2,4037.55
ntt_lane,core_area_um2,23499.6
ntt_lane,die_area_um2,24173.2
ntt_lane,excepted_endpoints,0
ntt_lane,exceptions,1
ntt_lane,hold_slack_ns,0.008744
ntt_lane,period_ns,0.9375
ntt_lane,power_mw,32.6385
ntt_lane,setup_slack_ns,0.079609
ntt_lane,synth_cells,23091
ntt_lane,timed_endpoints,29529
ntt_lane,wire_length_um,302236
