name,figure,value
turaco_rte,bench_latency_cycles,19
turaco_rte,bench_throughput_pct,100
turaco_rte,cell_area_um2,8385.38
turaco_rte,core_area_um2,27678.7
turaco_rte,die_area_um2,29112.7
turaco_rte,die_aspect,1.05137
turaco_rte,excepted_endpoints,432
turaco_rte,exceptions,18
turaco_rte,hold_slack_ns,0.011718
turaco_rte,logic_power_mw,18.318
turaco_rte,max_delays_ns,10.8013
turaco_rte,period_ns,0.801282
turaco_rte,power_mw,53.1363
turaco_rte,setup_slack_ns,0.027622
turaco_rte,synth_cells,47687
turaco_rte,timed_endpoints,40219
turaco_rte,wire_length_um,350663
turaco_rte6,bench_latency_cycles,19
turaco_rte6,bench_throughput_pct,100
turaco_rte6,cell_area_um2,11807.1
turaco_rte6,core_area_um2,32791.9
turaco_rte6,die_area_um2,34316
turaco_rte6,die_aspect,1.01359
turaco_rte6,excepted_endpoints,432
turaco_rte6,exceptions,18
turaco_rte6,hold_slack_ns,0.012435
turaco_rte6,max_delays_ns,10.8013
turaco_rte6,period_ns,0.801282
turaco_rte6,power_mw,61.3799
turaco_rte6,setup_slack_ns,0.03035
turaco_rte6,synth_cells,66443
turaco_rte6,timed_endpoints,53563
turaco_rte6,wire_length_um,484698
