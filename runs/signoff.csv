name,figure,value
txcal,bench_corr_cycles,4061
txcal,bench_lane_samples_per_cycle,8
txcal,bench_latency_cycles,22
txcal,cell_area_um2,7302.96
txcal,core_area_um2,110425
txcal,die_area_um2,111907
txcal,excepted_endpoints,1168
txcal,exceptions,33
txcal,hold_slack_ns,-0.012445
txcal,max_delays_ns,13.39
txcal,multicycles,-1
txcal,period_ns,0.678
txcal,power_mw,374.741
txcal,setup_slack_ns,-0.013447
txcal,synth_cells,40197
txcal,timed_endpoints,39623
txcal,wire_length_um,511948
txcal_chan,bench_corr_cycles,4061
txcal_chan,bench_lane_samples_per_cycle,8
txcal_chan,bench_latency_cycles,22
txcal_chan,cell_area_um2,12593.5
txcal_chan,core_area_um2,17142.6
txcal_chan,die_area_um2,17748.4
txcal_chan,excepted_endpoints,132
txcal_chan,exceptions,6
txcal_chan,hold_slack_ns,0.001558
txcal_chan,multicycles,-1
txcal_chan,period_ns,0.678
txcal_chan,power_mw,74.0618
txcal_chan,setup_slack_ns,0.003465
txcal_chan,synth_cells,69547
txcal_chan,timed_endpoints,66202
txcal_chan,wire_length_um,371819
