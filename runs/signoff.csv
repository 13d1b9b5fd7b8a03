name,figure,value
ran_tile,bench_rsp_latency_cycles,5
ran_tile,bench_rsp_per_kcycle,1000
ran_tile,bench_virus_end_ns,104
ran_tile,bench_virus_start_ns,92
ran_tile,cell_area_um2,4338.83
ran_tile,core_area_um2,6311.68
ran_tile,die_area_um2,6544.96
ran_tile,excepted_endpoints,0
ran_tile,exceptions,1
ran_tile,hold_slack_ns,0.008053
ran_tile,period_ns,1
ran_tile,power_mw,9.45368
ran_tile,setup_slack_ns,0.010675
ran_tile,synth_cells,21609
ran_tile,timed_endpoints,31161
ran_tile,wire_length_um,199709
ran_top,bench_virus_cycles,300
ran_top,bench_virus_end_ns,1016
ran_top,bench_virus_host_responses_per_cycle,0.427
ran_top,bench_virus_leaf_responses_per_cycle_max,0.0067
ran_top,bench_virus_leaf_responses_per_cycle_min,0.0067
ran_top,bench_virus_start_ns,716
ran_top,bench_virus_tile0_broadcasts_per_cycle,0.8
ran_top,bench_virus_tile0_responses_per_cycle,0.053
ran_top,bench_virus_tile1_broadcasts_per_cycle,0.8
ran_top,bench_virus_tile1_responses_per_cycle,0.053
ran_top,bench_virus_tile2_broadcasts_per_cycle,0.8
ran_top,bench_virus_tile2_responses_per_cycle,0.053
ran_top,bench_virus_tile3_broadcasts_per_cycle,0.8
ran_top,bench_virus_tile3_responses_per_cycle,0.053
ran_top,bench_virus_tile4_broadcasts_per_cycle,0.8
ran_top,bench_virus_tile4_responses_per_cycle,0.053
ran_top,bench_virus_tile5_broadcasts_per_cycle,0.8
ran_top,bench_virus_tile5_responses_per_cycle,0.053
ran_top,bench_virus_tile6_broadcasts_per_cycle,0.8
ran_top,bench_virus_tile6_responses_per_cycle,0.053
ran_top,bench_virus_tile7_broadcasts_per_cycle,0.8
ran_top,bench_virus_tile7_responses_per_cycle,0.053
ran_top,cell_area_um2,6998.94
ran_top,core_area_um2,78488.9
ran_top,die_area_um2,78955.4
ran_top,excepted_endpoints,1506
ran_top,exceptions,15
ran_top,hold_slack_ns,0.005395
ran_top,max_delays_ns,6
ran_top,period_ns,1
ran_top,power_mw,142.157
ran_top,setup_slack_ns,0.013551
ran_top,synth_cells,27097
ran_top,timed_endpoints,60738
ran_top,wire_length_um,392216
