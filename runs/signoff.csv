name,figure,value
turaco_rte,bench_latency_cycles,19
turaco_rte,bench_throughput_pct,100
turaco_rte,cell_area_um2,8494.12
turaco_rte,core_area_um2,27678.7
turaco_rte,die_area_um2,29112.7
turaco_rte,die_aspect,1.05137
turaco_rte,excepted_endpoints,432
turaco_rte,exceptions,18
turaco_rte,hold_slack_ns,0.008906
turaco_rte,logic_power_mw,18.5903
turaco_rte,max_delays_ns,10.8013
turaco_rte,period_ns,0.801282
turaco_rte,power_mw,53.4117
turaco_rte,setup_slack_ns,0.027446
turaco_rte,synth_cells,47394
turaco_rte,timed_endpoints,40219
turaco_rte,wire_length_um,358432
