name,figure,value
sigtuna_tdr,bench_sweep_end_ns,47274
sigtuna_tdr,bench_sweep_start_ns,3256
sigtuna_tdr,bench_sweep_words,44032
sigtuna_tdr,cell_area_um2,3037.93
sigtuna_tdr,core_area_um2,53392.1
sigtuna_tdr,die_area_um2,53952.7
sigtuna_tdr,excepted_endpoints,664
sigtuna_tdr,exceptions,30
sigtuna_tdr,hold_slack_ns,0.012793
sigtuna_tdr,max_delays_ns,0.8
sigtuna_tdr,period_ns,0.941
sigtuna_tdr,power_mw,99.9865
sigtuna_tdr,setup_slack_ns,0.033077
sigtuna_tdr,synth_cells,13285
sigtuna_tdr,timed_endpoints,21446
sigtuna_tdr,wire_length_um,321315
sigtuna_tdr_ram16,bench_sweep_end_ns,47274
sigtuna_tdr_ram16,bench_sweep_start_ns,3256
sigtuna_tdr_ram16,bench_sweep_words,44032
sigtuna_tdr_ram16,cell_area_um2,3108.78
sigtuna_tdr_ram16,core_area_um2,52415.2
sigtuna_tdr_ram16,die_area_um2,53074.3
sigtuna_tdr_ram16,die_aspect,4.83608
sigtuna_tdr_ram16,excepted_endpoints,664
sigtuna_tdr_ram16,exceptions,30
sigtuna_tdr_ram16,hold_slack_ns,0.009259
sigtuna_tdr_ram16,max_delays_ns,0.8
sigtuna_tdr_ram16,period_ns,0.941
sigtuna_tdr_ram16,power_mw,113.578
sigtuna_tdr_ram16,setup_slack_ns,0.063938
sigtuna_tdr_ram16,synth_cells,13817
sigtuna_tdr_ram16,timed_endpoints,22654
sigtuna_tdr_ram16,wire_length_um,367936
tdr_lane,bench_sweep_end_ns,47274
tdr_lane,bench_sweep_start_ns,3256
tdr_lane,bench_sweep_words,44032
tdr_lane,cell_area_um2,4561.35
tdr_lane,core_area_um2,7759.42
tdr_lane,die_area_um2,7950.88
tdr_lane,excepted_endpoints,944
tdr_lane,exceptions,22
tdr_lane,hold_slack_ns,0.009378
tdr_lane,max_delays_ns,1.3
tdr_lane,period_ns,0.9997
tdr_lane,power_mw,20.3285
tdr_lane,setup_slack_ns,0.019124
tdr_lane,synth_cells,22628
tdr_lane,timed_endpoints,27755
tdr_lane,wire_length_um,140663
tdr_lane_ram16,bench_sweep_end_ns,47274
tdr_lane_ram16,bench_sweep_start_ns,3256
tdr_lane_ram16,bench_sweep_words,44032
tdr_lane_ram16,cell_area_um2,4558.9
tdr_lane_ram16,core_area_um2,7772.98
tdr_lane_ram16,die_area_um2,7973.19
tdr_lane_ram16,excepted_endpoints,944
tdr_lane_ram16,exceptions,22
tdr_lane_ram16,hold_slack_ns,0.008685
tdr_lane_ram16,max_delays_ns,1.3
tdr_lane_ram16,period_ns,0.9997
tdr_lane_ram16,power_mw,20.352
tdr_lane_ram16,setup_slack_ns,0.025709
tdr_lane_ram16,synth_cells,22628
tdr_lane_ram16,timed_endpoints,27755
tdr_lane_ram16,wire_length_um,137428
