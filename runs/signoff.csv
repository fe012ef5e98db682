name,figure,value
txlin,bench_idle_end_ns,14198
txlin,bench_idle_start_ns,6198
txlin,bench_latency_cycles,8
txlin,bench_symbols_per_cycle,24
txlin,cell_area_um2,9401.43
txlin,core_area_um2,21499.1
txlin,die_area_um2,22861.4
txlin,excepted_endpoints,1608
txlin,exceptions,22
txlin,hold_slack_ns,0.004285
txlin,max_delays_ns,0.9
txlin,period_ns,0.9035
txlin,power_mw,144.441
txlin,setup_slack_ns,0.027478
txlin,synth_cells,63159
txlin,timed_endpoints,37550
txlin,wire_length_um,396529
txlin_eco1,bench_idle_end_ns,14198
txlin_eco1,bench_idle_start_ns,6198
txlin_eco1,bench_latency_cycles,8
txlin_eco1,bench_symbols_per_cycle,24
txlin_eco1,cell_area_um2,9410
txlin_eco1,core_area_um2,21499.1
txlin_eco1,die_area_um2,22861.4
txlin_eco1,excepted_endpoints,1608
txlin_eco1,exceptions,22
txlin_eco1,hold_slack_ns,0.004285
txlin_eco1,max_delays_ns,0.9
txlin_eco1,period_ns,0.9035
txlin_eco1,power_mw,144.445
txlin_eco1,setup_slack_ns,0.027478
txlin_eco1,synth_cells,62744
txlin_eco1,timed_endpoints,37594
txlin_eco1,wire_length_um,398102
