name,figure,value
apc,bench_burst_lookups_per_cycle,1
apc,bench_idle_latency_cycles,6
apc,bench_lookups_per_cycle,0.5
apc,bench_releases_per_cycle,0.5
apc,bench_workload_miss_fraction,0.326
apc,cell_area_um2,7439.43
apc,core_area_um2,20156
apc,die_area_um2,20787
apc,hold_slack_ns,0.003588
apc,period_ns,1.176
apc,power_mw,52.8531
apc,setup_slack_ns,0.01868
apc,synth_cells,48969
apc,wire_length_um,357311
