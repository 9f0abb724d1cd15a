name,figure,value
sigtuna_tdr,bench_sweep_end_ns,47274
sigtuna_tdr,bench_sweep_start_ns,3256
sigtuna_tdr,bench_sweep_words,44032
sigtuna_tdr,cell_area_um2,2970.51
sigtuna_tdr,core_area_um2,53514.8
sigtuna_tdr,die_area_um2,54076.3
sigtuna_tdr,excepted_endpoints,664
sigtuna_tdr,exceptions,30
sigtuna_tdr,hold_slack_ns,0.011225
sigtuna_tdr,max_delays_ns,0.8
sigtuna_tdr,period_ns,0.941
sigtuna_tdr,power_mw,130.073
sigtuna_tdr,setup_slack_ns,0.052448
sigtuna_tdr,synth_cells,13639
sigtuna_tdr,timed_endpoints,21346
sigtuna_tdr,wire_length_um,308218
sigtuna_tdr_ram16,bench_sweep_end_ns,47274
sigtuna_tdr_ram16,bench_sweep_start_ns,3256
sigtuna_tdr_ram16,bench_sweep_words,44032
sigtuna_tdr_ram16,cell_area_um2,3200.41
sigtuna_tdr_ram16,core_area_um2,52415.2
sigtuna_tdr_ram16,die_area_um2,53074.3
sigtuna_tdr_ram16,die_aspect,4.83608
sigtuna_tdr_ram16,excepted_endpoints,664
sigtuna_tdr_ram16,exceptions,30
sigtuna_tdr_ram16,hold_slack_ns,0.010119
sigtuna_tdr_ram16,max_delays_ns,0.8
sigtuna_tdr_ram16,period_ns,0.941
sigtuna_tdr_ram16,power_mw,167.439
sigtuna_tdr_ram16,setup_slack_ns,0.063517
sigtuna_tdr_ram16,synth_cells,14190
sigtuna_tdr_ram16,timed_endpoints,22536
sigtuna_tdr_ram16,wire_length_um,366329
tdr_lane,bench_sweep_end_ns,47274
tdr_lane,bench_sweep_start_ns,3256
tdr_lane,bench_sweep_words,44032
tdr_lane,cell_area_um2,4545.24
tdr_lane,core_area_um2,7778.78
tdr_lane,die_area_um2,7970.48
tdr_lane,excepted_endpoints,944
tdr_lane,exceptions,22
tdr_lane,hold_slack_ns,0.009524
tdr_lane,max_delays_ns,1.3
tdr_lane,period_ns,0.9997
tdr_lane,power_mw,21.5656
tdr_lane,setup_slack_ns,0.038628
tdr_lane,synth_cells,22695
tdr_lane,timed_endpoints,27746
tdr_lane,wire_length_um,139093
tdr_lane_ram16,bench_sweep_end_ns,47274
tdr_lane_ram16,bench_sweep_start_ns,3256
tdr_lane_ram16,bench_sweep_words,44032
tdr_lane_ram16,cell_area_um2,4547.36
tdr_lane_ram16,core_area_um2,7772.98
tdr_lane_ram16,die_area_um2,7973.19
tdr_lane_ram16,excepted_endpoints,944
tdr_lane_ram16,exceptions,22
tdr_lane_ram16,hold_slack_ns,0.009195
tdr_lane_ram16,max_delays_ns,1.3
tdr_lane_ram16,period_ns,0.9997
tdr_lane_ram16,power_mw,21.6661
tdr_lane_ram16,setup_slack_ns,0.022265
tdr_lane_ram16,synth_cells,22695
tdr_lane_ram16,timed_endpoints,27746
tdr_lane_ram16,wire_length_um,135418
