name,figure,value
jce,bench_casters,1
jce,bench_float_latency_cycles,21
jce,bench_numbers_per_kcycle,250
jce,bench_string_bytes_per_kcycle,16000
jce,bench_timestamps_per_kcycle,500
jce,cell_area_um2,9511.7
jce,core_area_um2,36921.7
jce,die_area_um2,38615.6
jce,excepted_endpoints,6028
jce,exceptions,18
jce,hold_slack_ns,0.005143
jce,max_delays_ns,3.943
jce,number_rate_per_caster,250
jce,period_ns,0.943
jce,power_mw,62.7635
jce,setup_slack_ns,0.029156
jce,synth_cells,58410
jce,timed_endpoints,46045
jce,wire_length_um,526108
jce2,bench_casters,2
jce2,bench_float_latency_cycles,22
jce2,bench_numbers_per_kcycle,500
jce2,bench_string_bytes_per_kcycle,16000
jce2,bench_timestamps_per_kcycle,500
jce2,cell_area_um2,11384.7
jce2,core_area_um2,40361.9
jce2,die_area_um2,42132
jce2,excepted_endpoints,6074
jce2,exceptions,18
jce2,hold_slack_ns,0.012482
jce2,max_delays_ns,3.943
jce2,number_rate_per_caster,250
jce2,period_ns,0.943
jce2,power_mw,64.5085
jce2,setup_slack_ns,0.020638
jce2,synth_cells,70115
jce2,timed_endpoints,51222
jce2,wire_length_um,647231
jce2_fast,bench_casters,2
jce2_fast,bench_float_latency_cycles,22
jce2_fast,bench_numbers_per_kcycle,500
jce2_fast,bench_string_bytes_per_kcycle,16000
jce2_fast,bench_timestamps_per_kcycle,500
jce2_fast,cell_area_um2,11479.6
jce2_fast,core_area_um2,40361.9
jce2_fast,die_area_um2,42132
jce2_fast,excepted_endpoints,6074
jce2_fast,exceptions,18
jce2_fast,hold_slack_ns,0.00243
jce2_fast,max_delays_ns,3.855
jce2_fast,number_rate_per_caster,250
jce2_fast,period_ns,0.855
jce2_fast,power_mw,70.8565
jce2_fast,setup_slack_ns,0.012183
jce2_fast,synth_cells,72059
jce2_fast,timed_endpoints,51222
jce2_fast,wire_length_um,639686
jce2_rev,bench_casters,2
jce2_rev,bench_float_latency_cycles,22
jce2_rev,bench_numbers_per_kcycle,500
jce2_rev,bench_string_bytes_per_kcycle,16000
jce2_rev,bench_timestamps_per_kcycle,500
jce2_rev,cell_area_um2,11384.7
jce2_rev,core_area_um2,40361.9
jce2_rev,die_area_um2,42132
jce2_rev,excepted_endpoints,6074
jce2_rev,exceptions,18
jce2_rev,hold_slack_ns,0.012482
jce2_rev,max_delays_ns,3.943
jce2_rev,number_rate_per_caster,250
jce2_rev,period_ns,0.943
jce2_rev,power_mw,64.5087
jce2_rev,setup_slack_ns,0.020638
jce2_rev,synth_cells,70259
jce2_rev,timed_endpoints,51222
jce2_rev,wire_length_um,647366
