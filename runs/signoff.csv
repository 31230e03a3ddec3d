name,figure,value
ardrossan,bench_cycles,42199
ardrossan,bench_decision_latency_cycles,49
ardrossan,bench_lanes,8
ardrossan,bench_list_latency_cycles,8
ardrossan,bench_mbist_cycles,2572
ardrossan,bench_superblock_cycles,6658
ardrossan,cell_area_um2,12632.2
ardrossan,core_area_um2,37035.5
ardrossan,die_area_um2,38220.6
ardrossan,excepted_endpoints,0
ardrossan,exceptions,1
ardrossan,hold_slack_ns,0.011371
ardrossan,period_ns,1
ardrossan,power_mw,110.23
ardrossan,setup_slack_ns,0.063968
ardrossan,superblock_interval_excess_cycles,-70
ardrossan,synth_cells,62362
ardrossan,timed_endpoints,150102
ardrossan,wire_length_um,585679
