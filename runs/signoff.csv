name,figure,value
ran_tile,bench_rsp_latency_cycles,4
ran_tile,bench_rsp_per_kcycle,1000
ran_tile,bench_virus_end_ns,104
ran_tile,bench_virus_start_ns,92
ran_tile,cell_area_um2,4344.72
ran_tile,core_area_um2,6311.68
ran_tile,die_area_um2,6544.96
ran_tile,excepted_endpoints,0
ran_tile,exceptions,1
ran_tile,hold_slack_ns,0.006613
ran_tile,period_ns,1
ran_tile,power_mw,9.50893
ran_tile,setup_slack_ns,0.012856
ran_tile,synth_cells,21609
ran_tile,timed_endpoints,31161
ran_tile,wire_length_um,198762
ran_top,bench_virus_end_ns,989
ran_top,bench_virus_start_ns,590
ran_top,cell_area_um2,6900.44
ran_top,core_area_um2,78488.9
ran_top,die_area_um2,78955.4
ran_top,excepted_endpoints,1028
ran_top,exceptions,14
ran_top,hold_slack_ns,-0.014201
ran_top,max_delays_ns,1
ran_top,period_ns,1
ran_top,power_mw,118.232
ran_top,setup_slack_ns,0.007712
ran_top,synth_cells,27370
ran_top,timed_endpoints,60738
ran_top,wire_length_um,416722
