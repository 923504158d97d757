name,figure,value
emory_ide,bench_ctr_wait_core_cycles,24
emory_ide,bench_ctr_wait_fab_cycles,11
emory_ide,bench_ghash_cycles_per_block,4
emory_ide,bench_lane_limited_cycles_per_block,4.444
emory_ide,bench_verdict_latency_cycles,10
emory_ide,cell_area_um2,11041.1
emory_ide,core_area_um2,37791.4
emory_ide,die_area_um2,39489.6
emory_ide,excepted_endpoints,2192
emory_ide,exceptions,18
emory_ide,hold_slack_ns,0.009606
emory_ide,max_delays_ns,1
emory_ide,period_ns,1.176
emory_ide,power_mw,49.4541
emory_ide,setup_slack_ns,0.05147
emory_ide,synth_cells,66749
emory_ide,timed_endpoints,45402
emory_ide,wire_length_um,592797
emory_ide_1ghz,bench_ctr_wait_core_cycles,25
emory_ide_1ghz,bench_ctr_wait_fab_cycles,10
emory_ide_1ghz,bench_ghash_cycles_per_block,4
emory_ide_1ghz,bench_lane_limited_cycles_per_block,4.444
emory_ide_1ghz,bench_verdict_latency_cycles,10
emory_ide_1ghz,cell_area_um2,11134.9
emory_ide_1ghz,core_area_um2,37791.4
emory_ide_1ghz,die_area_um2,39489.6
emory_ide_1ghz,excepted_endpoints,2192
emory_ide_1ghz,exceptions,18
emory_ide_1ghz,hold_slack_ns,0.00767
emory_ide_1ghz,max_delays_ns,1
emory_ide_1ghz,period_ns,1
emory_ide_1ghz,power_mw,59.885
emory_ide_1ghz,setup_slack_ns,0.084146
emory_ide_1ghz,synth_cells,66489
emory_ide_1ghz,timed_endpoints,45402
emory_ide_1ghz,wire_length_um,586189
emory_ide_1ghz-lp,bench_ctr_wait_core_cycles,25
emory_ide_1ghz-lp,bench_ctr_wait_fab_cycles,10
emory_ide_1ghz-lp,bench_ghash_cycles_per_block,4
emory_ide_1ghz-lp,bench_lane_limited_cycles_per_block,4.444
emory_ide_1ghz-lp,bench_verdict_latency_cycles,10
emory_ide_1ghz-lp,cell_area_um2,10208.8
emory_ide_1ghz-lp,core_area_um2,37791.4
emory_ide_1ghz-lp,die_area_um2,39489.6
emory_ide_1ghz-lp,excepted_endpoints,2192
emory_ide_1ghz-lp,exceptions,18
emory_ide_1ghz-lp,hold_slack_ns,0.008083
emory_ide_1ghz-lp,max_delays_ns,1
emory_ide_1ghz-lp,period_ns,1
emory_ide_1ghz-lp,power_mw,49.3611
emory_ide_1ghz-lp,setup_slack_ns,0.032923
emory_ide_1ghz-lp,synth_cells,56618
emory_ide_1ghz-lp,timed_endpoints,46170
emory_ide_1ghz-lp,wire_length_um,538301
