name,figure,value
ntt_lane,bench_column_cycles,3934
ntt_lane,bench_idle_from_ns,94619.3
ntt_lane,bench_idle_to_ns,97925.8
ntt_lane,bench_peak_from_ns,86119
ntt_lane,bench_peak_to_ns,87078.1
ntt_lane,cell_area_um2,4099.04
ntt_lane,core_area_um2,23492.4
ntt_lane,die_area_um2,24166.7
ntt_lane,excepted_endpoints,0
ntt_lane,exceptions,1
ntt_lane,hold_slack_ns,0.012506
ntt_lane,period_ns,0.9375
ntt_lane,power_mw,32.879
ntt_lane,setup_slack_ns,0.093078
ntt_lane,synth_cells,23078
ntt_lane,timed_endpoints,29529
ntt_lane,wire_length_um,311692
