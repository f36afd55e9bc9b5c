name,figure,value
jce,bench_casters,1
jce,bench_float_latency_cycles,21
jce,bench_numbers_per_kcycle,250
jce,bench_string_bytes_per_kcycle,16000
jce,bench_timestamps_per_kcycle,500
jce,cell_area_um2,10976.9
jce,core_area_um2,36921.7
jce,die_area_um2,38615.6
jce,excepted_endpoints,6358
jce,exceptions,18
jce,hold_slack_ns,0.013069
jce,max_delays_ns,3.943
jce,number_rate_per_caster,250
jce,period_ns,0.943
jce,power_mw,64.85
jce,setup_slack_ns,0.010925
jce,synth_cells,64923
jce,timed_endpoints,53608
jce,wire_length_um,585349
jce2,bench_casters,2
jce2,bench_float_latency_cycles,22
jce2,bench_numbers_per_kcycle,500
jce2,bench_string_bytes_per_kcycle,16000
jce2,bench_timestamps_per_kcycle,500
jce2,cell_area_um2,12744.8
jce2,core_area_um2,40361.9
jce2,die_area_um2,42132
jce2,excepted_endpoints,6406
jce2,exceptions,18
jce2,hold_slack_ns,0.00969
jce2,max_delays_ns,3.943
jce2,number_rate_per_caster,250
jce2,period_ns,0.943
jce2,power_mw,66.2731
jce2,setup_slack_ns,0.015901
jce2,synth_cells,77317
jce2,timed_endpoints,58786
jce2,wire_length_um,652021
jce2_fast,bench_casters,2
jce2_fast,bench_float_latency_cycles,22
jce2_fast,bench_numbers_per_kcycle,500
jce2_fast,bench_string_bytes_per_kcycle,16000
jce2_fast,bench_timestamps_per_kcycle,500
jce2_fast,cell_area_um2,12831.3
jce2_fast,core_area_um2,40361.9
jce2_fast,die_area_um2,42132
jce2_fast,excepted_endpoints,6406
jce2_fast,exceptions,18
jce2_fast,hold_slack_ns,0.008719
jce2_fast,max_delays_ns,3.855
jce2_fast,number_rate_per_caster,250
jce2_fast,period_ns,0.855
jce2_fast,power_mw,72.9772
jce2_fast,setup_slack_ns,0.009812
jce2_fast,synth_cells,78210
jce2_fast,timed_endpoints,58786
jce2_fast,wire_length_um,647772
jce2_rev,bench_casters,2
jce2_rev,bench_float_latency_cycles,22
jce2_rev,bench_numbers_per_kcycle,500
jce2_rev,bench_string_bytes_per_kcycle,16000
jce2_rev,bench_timestamps_per_kcycle,500
jce2_rev,cell_area_um2,12744.8
jce2_rev,core_area_um2,40361.9
jce2_rev,die_area_um2,42132
jce2_rev,excepted_endpoints,6406
jce2_rev,exceptions,18
jce2_rev,hold_slack_ns,0.008996
jce2_rev,max_delays_ns,3.943
jce2_rev,number_rate_per_caster,250
jce2_rev,period_ns,0.943
jce2_rev,power_mw,66.2734
jce2_rev,setup_slack_ns,0.016004
jce2_rev,synth_cells,77259
jce2_rev,timed_endpoints,58786
jce2_rev,wire_length_um,652259
