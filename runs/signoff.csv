name,figure,value
txcal_chan,all_levels_cells,68356
txcal_chan,bench_corr_cycles,4061.0
txcal_chan,bench_lane_samples_per_cycle,8.0
txcal_chan,bench_latency_cycles,22.0
txcal_chan,bench_max_corr_cycles,4061.0
txcal_chan,bench_max_lane_samples_per_cycle,8.0
txcal_chan,bench_max_latency_cycles,22.0
txcal_chan,bench_min_corr_cycles,4061.0
txcal_chan,bench_min_lane_samples_per_cycle,8.0
txcal_chan,bench_min_latency_cycles,22.0
txcal_chan,branches_percent,100.0
txcal_chan,cell_area_um2,12331.035
txcal_chan,clock_arrival_clk_func_FF_ns,0.1645230684923039
txcal_chan,clock_arrival_clk_func_SS_ns,0.263117397601533
txcal_chan,clock_arrival_clk_func_TT_ns,0.19975438128206713
txcal_chan,clock_arrival_clk_shift_FF_ns,0.1645230684923039
txcal_chan,clock_arrival_clk_shift_SS_ns,0.263117397601533
txcal_chan,clock_arrival_clk_shift_TT_ns,0.19975438128206713
txcal_chan,clock_latency_ns,0.263117397601533
txcal_chan,clock_power_mw,10.952711076801513
txcal_chan,clock_skew_ns,0.04319600000000001
txcal_chan,clock_slew_ps,58.608
txcal_chan,combinational_power_mw,24.82954160405814
txcal_chan,control_mutants_percent,90.0
txcal_chan,core_area_um2,17142.5808
txcal_chan,core_height_um,186.3
txcal_chan,core_width_um,92.016
txcal_chan,crossings,0
txcal_chan,die_area_um2,17748.40896
txcal_chan,die_height_um,188.46
txcal_chan,die_width_um,94.176
txcal_chan,drc_stock_markers,20283
txcal_chan,drc_violations,0
txcal_chan,excepted_endpoints,132
txcal_chan,exceptions,6
txcal_chan,hold_slack_func_FF_ns,0.004895
txcal_chan,hold_slack_func_SS_ns,0.002865
txcal_chan,hold_slack_func_TT_ns,0.01079
txcal_chan,hold_slack_ns,0.002865
txcal_chan,hold_slack_shift_FF_ns,0.004895
txcal_chan,hold_slack_shift_SS_ns,0.022682
txcal_chan,hold_slack_shift_TT_ns,0.013709
txcal_chan,internal_power_mw,50.74710427320052
txcal_chan,ir_drop_mv,4.027
txcal_chan,ir_drop_pct,0.5752857142857143
txcal_chan,leakage_power_mw,0.09183003836191542
txcal_chan,lines_percent,100.0
txcal_chan,logic_cells,68356
txcal_chan,macro_area_um2,0.0
txcal_chan,macro_power_mw,0.0
txcal_chan,multicycles,-1.0
txcal_chan,mutants_percent,96.66666666666667
txcal_chan,pad_power_mw,0.0
txcal_chan,period_clk_ns,0.678
txcal_chan,period_ns,0.678
txcal_chan,placed_cells,75774
txcal_chan,port_skew_ns,0.014071397601533031
txcal_chan,power_mw,79.00020317925672
txcal_chan,registers,16177
txcal_chan,router_violations,0
txcal_chan,rtl_simulation_s,38.331
txcal_chan,sequential_power_mw,43.21795049839672
txcal_chan,setup_slack_func_FF_ns,0.011266
txcal_chan,setup_slack_func_SS_ns,0.00333
txcal_chan,setup_slack_func_TT_ns,0.00877
txcal_chan,setup_slack_ns,0.00333
txcal_chan,setup_slack_shift_FF_ns,5.818726
txcal_chan,setup_slack_shift_SS_ns,5.692473
txcal_chan,setup_slack_shift_TT_ns,5.770933
txcal_chan,switching_power_mw,28.16126871520004
txcal_chan,synth_cells,68523
txcal_chan,timed_endpoints,64876
txcal_chan,utilisation_pct,72.3435054773083
txcal_chan,vias,690399
txcal_chan,wire_capacitance_FF_pf,54.681629462419416
txcal_chan,wire_capacitance_SS_pf,54.681629462419416
txcal_chan,wire_capacitance_TT_pf,54.681629462419416
txcal_chan,wire_length_M1_um,0.0
txcal_chan,wire_length_M2_um,58716.874
txcal_chan,wire_length_M3_um,132755.679
txcal_chan,wire_length_M4_um,64105.794
txcal_chan,wire_length_M5_um,74486.036
txcal_chan,wire_length_M6_um,23576.832
txcal_chan,wire_length_M7_um,0.0
txcal_chan,wire_length_M8_um,0.0
txcal_chan,wire_length_M9_um,0.0
txcal_chan,wire_length_Pad_um,0.0
txcal_chan,wire_length_um,353641.215
txcal_chan,workload_energy_nj,1953.5249242369778
txcal_chan,workload_ns,24728.1
txcal,all_levels_cells,313450
txcal,bench_corr_cycles,4061.0
txcal,bench_lane_samples_per_cycle,8.0
txcal,bench_latency_cycles,22.0
txcal,bench_max_corr_cycles,4061.0
txcal,bench_max_lane_samples_per_cycle,8.0
txcal,bench_max_latency_cycles,22.0
txcal,bench_min_corr_cycles,4061.0
txcal,bench_min_lane_samples_per_cycle,8.0
txcal,bench_min_latency_cycles,22.0
txcal,branches_percent,99.92351816443595
txcal,cell_area_um2,7265.63682
txcal,clock_arrival_clk_func_FF_ns,0.30890111160872125
txcal,clock_arrival_clk_func_SS_ns,0.4959131902180318
txcal,clock_arrival_clk_func_TT_ns,0.3775099744254567
txcal,clock_arrival_clk_shift_FF_ns,0.30890111160872125
txcal,clock_arrival_clk_shift_SS_ns,0.4959131902180318
txcal,clock_arrival_clk_shift_TT_ns,0.3775099744254567
txcal,clock_arrival_obs_clk_func_FF_ns,0.17485350205761316
txcal,clock_arrival_obs_clk_func_SS_ns,0.2816116131687243
txcal,clock_arrival_obs_clk_func_TT_ns,0.2136375061728395
txcal,clock_arrival_obs_clk_shift_FF_ns,0.17485350205761316
txcal,clock_arrival_obs_clk_shift_SS_ns,0.2816116131687243
txcal,clock_arrival_obs_clk_shift_TT_ns,0.2136375061728395
txcal,clock_arrival_pclk_func_FF_ns,0.06033686956521739
txcal,clock_arrival_pclk_func_SS_ns,0.09964932608695652
txcal,clock_arrival_pclk_func_TT_ns,0.07461340217391305
txcal,clock_arrival_pclk_shift_FF_ns,0.06033686956521739
txcal,clock_arrival_pclk_shift_SS_ns,0.09964932608695652
txcal,clock_arrival_pclk_shift_TT_ns,0.07461340217391305
txcal,clock_latency_ns,0.4959131902180318
txcal,clock_power_mw,6.515853925805004
txcal,clock_skew_ns,0.05185600000000001
txcal,clock_slew_ps,42.319
txcal,combinational_power_mw,8.082454149643484
txcal,control_mutants_percent,75.0
txcal,core_area_um2,110425.4208
txcal,core_height_um,261.9
txcal,core_width_um,421.632
txcal,crossings,286
txcal,die_area_um2,111906.51552
txcal,die_height_um,264.06
txcal,die_width_um,423.792
txcal,drc_stock_markers,222353
txcal,drc_violations,0
txcal,excepted_endpoints,1146
txcal,exceptions,33
txcal,hold_slack_func_FF_ns,0.002473
txcal,hold_slack_func_SS_ns,-0.015752
txcal,hold_slack_func_TT_ns,-0.003166
txcal,hold_slack_ns,-0.015752
txcal,hold_slack_shift_FF_ns,0.002473
txcal,hold_slack_shift_SS_ns,0.025024
txcal,hold_slack_shift_TT_ns,0.013137
txcal,internal_power_mw,83.93564949999826
txcal,ir_drop_mv,7.420999999999999
txcal,ir_drop_pct,1.0601428571428573
txcal,leakage_power_mw,1.8852109491806754
txcal,lines_percent,99.89528795811518
txcal,logic_cells,40026
txcal,macro_area_um2,77454.24384
txcal,macro_power_mw,423.3300854826931
txcal,max_delays_ns,13.39
txcal,multicycles,-1.0
txcal,mutants_percent,86.66666666666667
txcal,pad_power_mw,0.0
txcal,period_clk_ns,0.678
txcal,period_ns,0.678
txcal,period_obs_clk_ns,2.712
txcal,period_pclk_ns,10.0
txcal,placed_cells,48193
txcal,port_skew_ns,0.021850809781968183
txcal,power_mw,453.9892774741918
txcal,registers,8820
txcal,router_violations,0
txcal,rtl_simulation_s,38.828
txcal,sequential_power_mw,16.060883916040325
txcal,setup_slack_func_FF_ns,7e-06
txcal,setup_slack_func_SS_ns,-0.015766
txcal,setup_slack_func_TT_ns,-0.005562
txcal,setup_slack_ns,-0.015766
txcal,setup_slack_shift_FF_ns,5.617459
txcal,setup_slack_shift_SS_ns,5.294843
txcal,setup_slack_shift_TT_ns,5.51249
txcal,switching_power_mw,10.16760107493008
txcal,synth_cells,40266
txcal,timed_endpoints,39335
txcal,utilisation_pct,77.06945299682297
txcal,vias,482746
txcal,wire_capacitance_FF_pf,80.35808749694952
txcal,wire_capacitance_SS_pf,80.35808749694952
txcal,wire_capacitance_TT_pf,80.35808749694952
txcal,wire_length_M1_um,0.0
txcal,wire_length_M2_um,81800.954
txcal,wire_length_M3_um,89535.516
txcal,wire_length_M4_um,118968.036
txcal,wire_length_M5_um,64891.7
txcal,wire_length_M6_um,116692.332
txcal,wire_length_M7_um,22284.096
txcal,wire_length_M8_um,0.0
txcal,wire_length_M9_um,0.0
txcal,wire_length_Pad_um,0.0
txcal,wire_length_um,494172.634
txcal,workload_energy_nj,11226.292252309562
txcal,workload_ns,24728.1
