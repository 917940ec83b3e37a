name,figure,value
moth_pbc,bench_decomp_width,16
moth_pbc,bench_hit_latency_cycles,8
moth_pbc,bench_hit_prims_per_kcycle,1000
moth_pbc,bench_idle_end_ns,6804
moth_pbc,bench_idle_start_ns,4304
moth_pbc,bench_load_end_ns,4020
moth_pbc,bench_load_start_ns,1420
moth_pbc,cell_area_um2,7459.9
moth_pbc,core_area_um2,42993.5
moth_pbc,die_area_um2,43918.5
moth_pbc,excepted_endpoints,16
moth_pbc,exceptions,9
moth_pbc,hit_rate_pct_of_plan,100
moth_pbc,hold_slack_ns,0.004452
moth_pbc,max_delays_ns,1.5
moth_pbc,period_ns,1
moth_pbc,power_mw,120.968
moth_pbc,setup_slack_ns,-0.341049
moth_pbc,synth_cells,38109
moth_pbc,timed_endpoints,64227
moth_pbc,wire_length_um,711850
moth_pbc-1100,bench_decomp_width,16
moth_pbc-1100,bench_hit_latency_cycles,8
moth_pbc-1100,bench_hit_prims_per_kcycle,1000
moth_pbc-1100,bench_idle_end_ns,6804
moth_pbc-1100,bench_idle_start_ns,4304
moth_pbc-1100,bench_load_end_ns,4020
moth_pbc-1100,bench_load_start_ns,1420
moth_pbc-1100,cell_area_um2,7459.9
moth_pbc-1100,core_area_um2,42993.5
moth_pbc-1100,die_area_um2,43918.5
moth_pbc-1100,excepted_endpoints,16
moth_pbc-1100,exceptions,9
moth_pbc-1100,hit_rate_pct_of_plan,100
moth_pbc-1100,hold_slack_ns,0.004452
moth_pbc-1100,max_delays_ns,1.5
moth_pbc-1100,period_ns,0.909
moth_pbc-1100,power_mw,128.688
moth_pbc-1100,setup_slack_ns,-0.523049
moth_pbc-1100,synth_cells,38109
moth_pbc-1100,timed_endpoints,64227
moth_pbc-1100,wire_length_um,711850
moth_pbc-compact,bench_decomp_width,16
moth_pbc-compact,bench_hit_latency_cycles,8
moth_pbc-compact,bench_hit_prims_per_kcycle,1000
moth_pbc-compact,bench_idle_end_ns,6804
moth_pbc-compact,bench_idle_start_ns,4304
moth_pbc-compact,bench_load_end_ns,4020
moth_pbc-compact,bench_load_start_ns,1420
moth_pbc-compact,cell_area_um2,7483.53
moth_pbc-compact,core_area_um2,34995.5
moth_pbc-compact,die_area_um2,35830.6
moth_pbc-compact,excepted_endpoints,16
moth_pbc-compact,exceptions,9
moth_pbc-compact,hit_rate_pct_of_plan,100
moth_pbc-compact,hold_slack_ns,0.007018
moth_pbc-compact,max_delays_ns,1.5
moth_pbc-compact,period_ns,1
moth_pbc-compact,power_mw,121.791
moth_pbc-compact,setup_slack_ns,0.013129
moth_pbc-compact,synth_cells,38109
moth_pbc-compact,timed_endpoints,64221
moth_pbc-compact,wire_length_um,782615
moth_pbc-compact-1100,bench_decomp_width,16
moth_pbc-compact-1100,bench_hit_latency_cycles,8
moth_pbc-compact-1100,bench_hit_prims_per_kcycle,1000
moth_pbc-compact-1100,bench_idle_end_ns,6804
moth_pbc-compact-1100,bench_idle_start_ns,4304
moth_pbc-compact-1100,bench_load_end_ns,4020
moth_pbc-compact-1100,bench_load_start_ns,1420
moth_pbc-compact-1100,cell_area_um2,7483.53
moth_pbc-compact-1100,core_area_um2,34995.5
moth_pbc-compact-1100,die_area_um2,35830.6
moth_pbc-compact-1100,excepted_endpoints,16
moth_pbc-compact-1100,exceptions,9
moth_pbc-compact-1100,hit_rate_pct_of_plan,100
moth_pbc-compact-1100,hold_slack_ns,0.007018
moth_pbc-compact-1100,max_delays_ns,1.5
moth_pbc-compact-1100,period_ns,0.909
moth_pbc-compact-1100,power_mw,129.593
moth_pbc-compact-1100,setup_slack_ns,-0.077871
moth_pbc-compact-1100,synth_cells,38109
moth_pbc-compact-1100,timed_endpoints,64221
moth_pbc-compact-1100,wire_length_um,782615
