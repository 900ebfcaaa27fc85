name,figure,value
skua_apm,bench_failover_cycles,1549
skua_apm,bench_failover_end_ns,52527
skua_apm,bench_failover_start_ns,50635
skua_apm,bench_lookup_latency_cycles,4
skua_apm,cell_area_um2,7654.28
skua_apm,core_area_um2,40224.8
skua_apm,die_area_um2,42024.5
skua_apm,excepted_endpoints,4
skua_apm,exceptions,5
skua_apm,hold_slack_ns,0.003253
skua_apm,max_delays_ns,1.176
skua_apm,period_ns,1.176
skua_apm,power_mw,91.4358
skua_apm,setup_slack_ns,0.006961
skua_apm,synth_cells,41082
skua_apm,timed_endpoints,40635
skua_apm,wire_length_um,817842
skua_apm_eco,bench_failover_cycles,1549
skua_apm_eco,bench_failover_end_ns,52527
skua_apm_eco,bench_failover_start_ns,50635
skua_apm_eco,bench_loaded_failover_cycles,4109
skua_apm_eco,bench_lookup_latency_cycles,4
skua_apm_eco,cell_area_um2,7668.92
skua_apm_eco,core_area_um2,40224.8
skua_apm_eco,die_area_um2,42024.5
skua_apm_eco,eco_cells,106
skua_apm_eco,excepted_endpoints,4
skua_apm_eco,exceptions,5
skua_apm_eco,hold_slack_ns,0.003164
skua_apm_eco,max_delays_ns,1.176
skua_apm_eco,period_ns,1.176
skua_apm_eco,power_mw,91.5193
skua_apm_eco,setup_slack_ns,-0.033128
skua_apm_eco,synth_cells,42311
skua_apm_eco,timed_endpoints,40695
skua_apm_eco,wire_length_um,819029
