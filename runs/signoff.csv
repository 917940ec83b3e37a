name,figure,value
moth_pbc,bench_decomp_width,16
moth_pbc,bench_hit_latency_cycles,8
moth_pbc,bench_hit_prims_per_kcycle,1000
moth_pbc,bench_idle_end_ns,6808
moth_pbc,bench_idle_start_ns,4308
moth_pbc,bench_load_end_ns,4024
moth_pbc,bench_load_start_ns,1424
moth_pbc,cell_area_um2,7175.04
moth_pbc,core_area_um2,42993.5
moth_pbc,die_area_um2,43918.5
moth_pbc,excepted_endpoints,16
moth_pbc,exceptions,9
moth_pbc,hit_rate_pct_of_plan,100
moth_pbc,hold_slack_ns,0.011349
moth_pbc,max_delays_ns,1.5
moth_pbc,period_ns,1
moth_pbc,power_mw,120.548
moth_pbc,setup_slack_ns,0.067069
moth_pbc,synth_cells,36442
moth_pbc,timed_endpoints,61118
moth_pbc,wire_length_um,667926
