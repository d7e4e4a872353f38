name,figure,value
txcal_chan,bench_corr_cycles,4061
txcal_chan,bench_lane_samples_per_cycle,8
txcal_chan,bench_latency_cycles,22
txcal_chan,cell_area_um2,12354.6
txcal_chan,core_area_um2,17142.6
txcal_chan,die_area_um2,17748.4
txcal_chan,excepted_endpoints,132
txcal_chan,exceptions,6
txcal_chan,hold_slack_ns,-2.7e-05
txcal_chan,multicycles,-1
txcal_chan,period_ns,0.678
txcal_chan,power_mw,79.072
txcal_chan,setup_slack_ns,0.003372
txcal_chan,synth_cells,68523
txcal_chan,timed_endpoints,64876
txcal_chan,wire_length_um,356070
