name,figure,value
emory_ide,bench_ctr_wait_core_cycles,24
emory_ide,bench_ctr_wait_fab_cycles,11
emory_ide,bench_ghash_cycles_per_block,4
emory_ide,bench_lane_limited_cycles_per_block,4.444
emory_ide,bench_verdict_latency_cycles,10
emory_ide,cell_area_um2,10808.8
emory_ide,core_area_um2,37791.4
emory_ide,die_area_um2,39489.6
emory_ide,excepted_endpoints,2192
emory_ide,exceptions,18
emory_ide,hold_slack_ns,0.011251
emory_ide,max_delays_ns,1
emory_ide,period_ns,1.176
emory_ide,power_mw,49.4915
emory_ide,setup_slack_ns,0.063656
emory_ide,synth_cells,66042
emory_ide,timed_endpoints,45394
emory_ide,wire_length_um,598316
emory_ide-eco1,bench_ctr_wait_core_cycles,24
emory_ide-eco1,bench_ctr_wait_fab_cycles,11
emory_ide-eco1,bench_ghash_cycles_per_block,4
emory_ide-eco1,bench_lane_limited_cycles_per_block,4.444
emory_ide-eco1,bench_verdict_latency_cycles,10
emory_ide-eco1,cell_area_um2,10991.7
emory_ide-eco1,core_area_um2,37791.4
emory_ide-eco1,die_area_um2,39489.6
emory_ide-eco1,excepted_endpoints,2192
emory_ide-eco1,exceptions,18
emory_ide-eco1,hold_slack_ns,0.009905
emory_ide-eco1,max_delays_ns,1
emory_ide-eco1,period_ns,1.176
emory_ide-eco1,power_mw,49.6256
emory_ide-eco1,setup_slack_ns,0.065436
emory_ide-eco1,synth_cells,65753
emory_ide-eco1,timed_endpoints,45394
emory_ide-eco1,wire_length_um,605309
emory_ide_1ghz,bench_ctr_wait_core_cycles,25
emory_ide_1ghz,bench_ctr_wait_fab_cycles,10
emory_ide_1ghz,bench_ghash_cycles_per_block,4
emory_ide_1ghz,bench_lane_limited_cycles_per_block,4.444
emory_ide_1ghz,bench_verdict_latency_cycles,10
emory_ide_1ghz,cell_area_um2,10987.2
emory_ide_1ghz,core_area_um2,37791.4
emory_ide_1ghz,die_area_um2,39489.6
emory_ide_1ghz,excepted_endpoints,2192
emory_ide_1ghz,exceptions,18
emory_ide_1ghz,hold_slack_ns,0.008049
emory_ide_1ghz,max_delays_ns,1
emory_ide_1ghz,period_ns,1
emory_ide_1ghz,power_mw,58.2589
emory_ide_1ghz,setup_slack_ns,0.030874
emory_ide_1ghz,synth_cells,66852
emory_ide_1ghz,timed_endpoints,45394
emory_ide_1ghz,wire_length_um,591719
emory_ide_1ghz-lp,bench_ctr_wait_core_cycles,25
emory_ide_1ghz-lp,bench_ctr_wait_fab_cycles,10
emory_ide_1ghz-lp,bench_ghash_cycles_per_block,4
emory_ide_1ghz-lp,bench_lane_limited_cycles_per_block,4.444
emory_ide_1ghz-lp,bench_verdict_latency_cycles,10
emory_ide_1ghz-lp,cell_area_um2,10177.6
emory_ide_1ghz-lp,core_area_um2,37791.4
emory_ide_1ghz-lp,die_area_um2,39489.6
emory_ide_1ghz-lp,excepted_endpoints,2192
emory_ide_1ghz-lp,exceptions,18
emory_ide_1ghz-lp,hold_slack_ns,0.00925
emory_ide_1ghz-lp,max_delays_ns,1
emory_ide_1ghz-lp,period_ns,1
emory_ide_1ghz-lp,power_mw,49.675
emory_ide_1ghz-lp,setup_slack_ns,0.035609
emory_ide_1ghz-lp,synth_cells,56507
emory_ide_1ghz-lp,timed_endpoints,46194
emory_ide_1ghz-lp,wire_length_um,559810
