name,figure,value
ntt_engine,bench_column_cycles,3934
ntt_engine,bench_idle_from_ns,94619.3
ntt_engine,bench_idle_to_ns,97925.8
ntt_engine,bench_peak_from_ns,86119
ntt_engine,bench_peak_to_ns,87078.1
ntt_engine,cell_area_um2,2874.24
ntt_engine,core_area_um2,84024.7
ntt_engine,die_area_um2,134499
ntt_engine,excepted_endpoints,5282
ntt_engine,exceptions,12
ntt_engine,hold_slack_ns,0.008278
ntt_engine,max_delays_ns,10.9375
ntt_engine,period_ns,0.9375
ntt_engine,power_mw,146.271
ntt_engine,setup_slack_ns,0.066561
ntt_engine,synth_cells,14155
ntt_engine,timed_endpoints,32285
ntt_engine,wire_length_um,615917
ntt_engine_stall_count,bench_column_cycles,3934
ntt_engine_stall_count,bench_idle_from_ns,94619.3
ntt_engine_stall_count,bench_idle_to_ns,97925.8
ntt_engine_stall_count,bench_peak_from_ns,86119
ntt_engine_stall_count,bench_peak_to_ns,87078.1
ntt_engine_stall_count,cell_area_um2,2908.59
ntt_engine_stall_count,core_area_um2,84024.7
ntt_engine_stall_count,die_area_um2,134499
ntt_engine_stall_count,excepted_endpoints,5556
ntt_engine_stall_count,exceptions,12
ntt_engine_stall_count,hold_slack_ns,0.009371
ntt_engine_stall_count,max_delays_ns,10.9375
ntt_engine_stall_count,period_ns,0.9375
ntt_engine_stall_count,power_mw,146.354
ntt_engine_stall_count,setup_slack_ns,0.067922
ntt_engine_stall_count,synth_cells,14257
ntt_engine_stall_count,timed_endpoints,32495
ntt_engine_stall_count,wire_length_um,624708
ntt_lane,bench_column_cycles,3934
ntt_lane,bench_idle_from_ns,94619.3
ntt_lane,bench_idle_to_ns,97925.8
ntt_lane,bench_peak_from_ns,86119
ntt_lane,bench_peak_to_ns,87078.1
ntt_lane,cell_area_um2,4091.79
ntt_lane,core_area_um2,23499.6
ntt_lane,die_area_um2,24173.2
ntt_lane,excepted_endpoints,0
ntt_lane,exceptions,1
ntt_lane,hold_slack_ns,0.005314
ntt_lane,period_ns,0.9375
ntt_lane,power_mw,32.9302
ntt_lane,setup_slack_ns,0.069603
ntt_lane,synth_cells,23091
ntt_lane,timed_endpoints,29529
ntt_lane,wire_length_um,305534
