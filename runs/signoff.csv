name,figure,value
sigtuna_tdr,bench_sweep_end_ns,47274
sigtuna_tdr,bench_sweep_start_ns,3256
sigtuna_tdr,bench_sweep_words,44032
sigtuna_tdr,cell_area_um2,3889.1
sigtuna_tdr,core_area_um2,60561
sigtuna_tdr,die_area_um2,63236.5
sigtuna_tdr,excepted_endpoints,660
sigtuna_tdr,exceptions,30
sigtuna_tdr,hold_slack_ns,0.012223
sigtuna_tdr,max_delays_ns,0.8
sigtuna_tdr,period_ns,0.941
sigtuna_tdr,power_mw,134.332
sigtuna_tdr,setup_slack_ns,0.013496
sigtuna_tdr,synth_cells,13607
sigtuna_tdr,timed_endpoints,21232
sigtuna_tdr,wire_length_um,384333
tdr_lane,bench_sweep_end_ns,47274
tdr_lane,bench_sweep_start_ns,3256
tdr_lane,bench_sweep_words,44032
tdr_lane,cell_area_um2,4718.88
tdr_lane,core_area_um2,8135.29
tdr_lane,die_area_um2,8336.03
tdr_lane,excepted_endpoints,944
tdr_lane,exceptions,22
tdr_lane,hold_slack_ns,0.010559
tdr_lane,max_delays_ns,1.3
tdr_lane,period_ns,0.9997
tdr_lane,power_mw,22.1123
tdr_lane,setup_slack_ns,0.020958
tdr_lane,synth_cells,22695
tdr_lane,timed_endpoints,27606
tdr_lane,wire_length_um,135871
