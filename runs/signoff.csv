name,figure,value
apc,bench_burst_lookups_per_cycle,1
apc,bench_hint_stream_prefetches_per_cycle,0.378
apc,bench_idle_latency_cycles,6
apc,bench_lookups_per_cycle,0.5
apc,bench_refused_write_behind_version,127
apc,bench_releases_per_cycle,0.5
apc,bench_workload_miss_fraction,0.326
apc,cell_area_um2,7543.25
apc,core_area_um2,20156
apc,die_area_um2,20787
apc,excepted_endpoints,6998
apc,exceptions,10
apc,hold_slack_ns,0.009066
apc,max_delays_ns,1
apc,period_ns,1.176
apc,power_mw,42.311
apc,setup_slack_ns,0.010048
apc,synth_cells,49723
apc,timed_endpoints,32880
apc,wire_length_um,389464
