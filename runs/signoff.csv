name,figure,value
apc,bench_burst_lookups_per_cycle,1
apc,bench_hint_stream_prefetches_per_cycle,0.378
apc,bench_idle_latency_cycles,6
apc,bench_lookups_per_cycle,0.5
apc,bench_refused_write_behind_version,127
apc,bench_releases_per_cycle,0.5
apc,bench_sweep_cycles,521
apc,bench_sweep_lookups_per_cycle,0.517
apc,bench_sweep_releases_per_cycle,0.998
apc,bench_workload_miss_fraction,0.312
apc,cell_area_um2,8064.66
apc,core_area_um2,20156
apc,die_area_um2,20787
apc,excepted_endpoints,368
apc,exceptions,11
apc,hold_slack_ns,0.007861
apc,max_delays_ns,1
apc,period_ns,1.0526
apc,power_mw,45.5093
apc,setup_slack_ns,0.005246
apc,synth_cells,54968
apc,timed_endpoints,34376
apc,wire_length_um,453989
apc_eco,bench_burst_lookups_per_cycle,1
apc_eco,bench_hint_stream_prefetches_per_cycle,0.378
apc_eco,bench_idle_latency_cycles,6
apc_eco,bench_lookups_per_cycle,0.5
apc_eco,bench_refused_write_behind_version,127
apc_eco,bench_releases_per_cycle,0.5
apc_eco,bench_workload_miss_fraction,0.326
apc_eco,cell_area_um2,7543.25
apc_eco,core_area_um2,20156
apc_eco,die_area_um2,20787
apc_eco,excepted_endpoints,7000
apc_eco,exceptions,10
apc_eco,hold_slack_ns,0.009048
apc_eco,max_delays_ns,1
apc_eco,period_ns,1.176
apc_eco,power_mw,42.3165
apc_eco,setup_slack_ns,0.010031
apc_eco,synth_cells,49946
apc_eco,timed_endpoints,32882
apc_eco,wire_length_um,390360
