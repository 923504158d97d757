name,figure,value
emory_ide,bench_ctr_wait_core_cycles,24
emory_ide,bench_ctr_wait_fab_cycles,11
emory_ide,bench_ghash_cycles_per_block,4
emory_ide,bench_lane_limited_cycles_per_block,4.444
emory_ide,bench_verdict_latency_cycles,10
emory_ide,cell_area_um2,11040.6
emory_ide,core_area_um2,37791.4
emory_ide,die_area_um2,39489.6
emory_ide,excepted_endpoints,2200
emory_ide,exceptions,18
emory_ide,hold_slack_ns,0.005328
emory_ide,max_delays_ns,1
emory_ide,period_ns,1.176
emory_ide,power_mw,49.5795
emory_ide,setup_slack_ns,0.04029
emory_ide,synth_cells,66423
emory_ide,timed_endpoints,45548
emory_ide,wire_length_um,610958
emory_ide_1ghz,bench_ctr_wait_core_cycles,25
emory_ide_1ghz,bench_ctr_wait_fab_cycles,10
emory_ide_1ghz,bench_ghash_cycles_per_block,4
emory_ide_1ghz,bench_lane_limited_cycles_per_block,4.444
emory_ide_1ghz,bench_verdict_latency_cycles,10
emory_ide_1ghz,cell_area_um2,11076
emory_ide_1ghz,core_area_um2,37791.4
emory_ide_1ghz,die_area_um2,39489.6
emory_ide_1ghz,excepted_endpoints,2200
emory_ide_1ghz,exceptions,18
emory_ide_1ghz,hold_slack_ns,0.0073
emory_ide_1ghz,max_delays_ns,1
emory_ide_1ghz,period_ns,1
emory_ide_1ghz,power_mw,58.9026
emory_ide_1ghz,setup_slack_ns,0.054967
emory_ide_1ghz,synth_cells,66755
emory_ide_1ghz,timed_endpoints,45548
emory_ide_1ghz,wire_length_um,581148
emory_ide_1ghz-lp,bench_ctr_wait_core_cycles,25
emory_ide_1ghz-lp,bench_ctr_wait_fab_cycles,10
emory_ide_1ghz-lp,bench_ghash_cycles_per_block,4
emory_ide_1ghz-lp,bench_lane_limited_cycles_per_block,4.444
emory_ide_1ghz-lp,bench_verdict_latency_cycles,10
emory_ide_1ghz-lp,cell_area_um2,10310.6
emory_ide_1ghz-lp,core_area_um2,37791.4
emory_ide_1ghz-lp,die_area_um2,39489.6
emory_ide_1ghz-lp,excepted_endpoints,2200
emory_ide_1ghz-lp,exceptions,18
emory_ide_1ghz-lp,hold_slack_ns,0.005321
emory_ide_1ghz-lp,max_delays_ns,1
emory_ide_1ghz-lp,period_ns,1
emory_ide_1ghz-lp,power_mw,49.6608
emory_ide_1ghz-lp,setup_slack_ns,0.036177
emory_ide_1ghz-lp,synth_cells,56938
emory_ide_1ghz-lp,timed_endpoints,46260
emory_ide_1ghz-lp,wire_length_um,546333
