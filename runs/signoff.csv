name,figure,value
jce,bench_casters,1
jce,bench_float_latency_cycles,21
jce,bench_numbers_per_kcycle,250
jce,bench_string_bytes_per_kcycle,16000
jce,bench_timestamps_per_kcycle,500
jce,cell_area_um2,11118.4
jce,core_area_um2,36921.7
jce,die_area_um2,38615.6
jce,excepted_endpoints,6824
jce,exceptions,18
jce,hold_slack_ns,0.006931
jce,max_delays_ns,3.943
jce,number_rate_per_caster,250
jce,period_ns,0.943
jce,power_mw,64.9849
jce,setup_slack_ns,0.020447
jce,synth_cells,66000
jce,timed_endpoints,54336
jce,wire_length_um,611969
jce2,bench_casters,2
jce2,bench_float_latency_cycles,22
jce2,bench_numbers_per_kcycle,500
jce2,bench_string_bytes_per_kcycle,16000
jce2,bench_timestamps_per_kcycle,500
jce2,cell_area_um2,13094.2
jce2,core_area_um2,40361.9
jce2,die_area_um2,42132
jce2,excepted_endpoints,6872
jce2,exceptions,18
jce2,hold_slack_ns,0.013259
jce2,max_delays_ns,3.943
jce2,number_rate_per_caster,250
jce2,period_ns,0.943
jce2,power_mw,66.8524
jce2,setup_slack_ns,0.017668
jce2,synth_cells,80113
jce2,timed_endpoints,59514
jce2,wire_length_um,670890
jce2_fast,bench_casters,2
jce2_fast,bench_float_latency_cycles,22
jce2_fast,bench_numbers_per_kcycle,500
jce2_fast,bench_string_bytes_per_kcycle,16000
jce2_fast,bench_timestamps_per_kcycle,500
jce2_fast,cell_area_um2,12891.8
jce2_fast,core_area_um2,40361.9
jce2_fast,die_area_um2,42132
jce2_fast,excepted_endpoints,6874
jce2_fast,exceptions,18
jce2_fast,hold_slack_ns,0.012183
jce2_fast,max_delays_ns,3.855
jce2_fast,number_rate_per_caster,250
jce2_fast,period_ns,0.855
jce2_fast,power_mw,73.5255
jce2_fast,setup_slack_ns,0.02656
jce2_fast,synth_cells,77742
jce2_fast,timed_endpoints,59515
jce2_fast,wire_length_um,675300
jce2_rev,bench_casters,2
jce2_rev,bench_float_latency_cycles,22
jce2_rev,bench_numbers_per_kcycle,500
jce2_rev,bench_string_bytes_per_kcycle,16000
jce2_rev,bench_timestamps_per_kcycle,500
jce2_rev,cell_area_um2,13094.2
jce2_rev,core_area_um2,40361.9
jce2_rev,die_area_um2,42132
jce2_rev,excepted_endpoints,6872
jce2_rev,exceptions,18
jce2_rev,hold_slack_ns,0.013259
jce2_rev,max_delays_ns,3.943
jce2_rev,number_rate_per_caster,250
jce2_rev,period_ns,0.943
jce2_rev,power_mw,66.8525
jce2_rev,setup_slack_ns,0.017667
jce2_rev,synth_cells,77147
jce2_rev,timed_endpoints,59514
jce2_rev,wire_length_um,671028
