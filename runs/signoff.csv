name,figure,value
cluster_splitter,bench_cluster_interval_cycles,15.2
cluster_splitter,bench_four_seed_interval_cycles,32
cluster_splitter,bench_idle_end_ns,63704
cluster_splitter,bench_idle_start_ns,13807
cluster_splitter,bench_latency_cycles,37
cluster_splitter,bench_module_windows_latency_cycles,41
cluster_splitter,bench_seeds_ahead_extra_cycles,3
cluster_splitter,bench_seeds_ahead_latency_cycles,40
cluster_splitter,bench_split_engines,1
cluster_splitter,cell_area_um2,592187
cluster_splitter,core_area_um2,4.98288e+06
cluster_splitter,die_area_um2,5.0797e+06
cluster_splitter,engine_cycles_per_cluster,15.2
cluster_splitter,excepted_endpoints,2236
cluster_splitter,exceptions,14
cluster_splitter,hold_slack_ns,0.005991
cluster_splitter,max_delays_ns,12.475
cluster_splitter,period_ns,12.475
cluster_splitter,power_mw,63.4845
cluster_splitter,setup_slack_ns,-0.320089
cluster_splitter,synth_cells,51595
cluster_splitter,timed_endpoints,34220
cluster_splitter,wire_length_um,4.03696e+06
