name,figure,value
tnr,bench_cycles_per_block,64
tnr,cell_area_um2,7967.08
tnr,core_area_um2,26707.6
tnr,die_area_um2,27462.3
tnr,excepted_endpoints,2829
tnr,exceptions,9
tnr,hold_slack_ns,0.010381
tnr,max_delays_ns,0.941
tnr,period_ns,0.941
tnr,power_mw,40.6787
tnr,setup_slack_ns,0.051394
tnr,synth_cells,33337
tnr,timed_endpoints,56123
tnr,wire_length_um,362988
tnr_1250,bench_cycles_per_block,64
tnr_1250,cell_area_um2,7977.88
tnr_1250,core_area_um2,26707.6
tnr_1250,die_area_um2,27462.3
tnr_1250,excepted_endpoints,2841
tnr_1250,exceptions,9
tnr_1250,hold_slack_ns,0.013336
tnr_1250,max_delays_ns,0.8
tnr_1250,period_ns,0.8
tnr_1250,power_mw,48.1497
tnr_1250,setup_slack_ns,0.013498
tnr_1250,synth_cells,33528
tnr_1250,timed_endpoints,56187
tnr_1250,wire_length_um,366645
tnr_1250_eco1,bench_cycles_per_block,64
tnr_1250_eco1,cell_area_um2,7977.88
tnr_1250_eco1,core_area_um2,26707.6
tnr_1250_eco1,die_area_um2,27462.3
tnr_1250_eco1,excepted_endpoints,2843
tnr_1250_eco1,exceptions,9
tnr_1250_eco1,hold_slack_ns,0.013336
tnr_1250_eco1,max_delays_ns,0.8
tnr_1250_eco1,period_ns,0.8
tnr_1250_eco1,power_mw,48.15
tnr_1250_eco1,setup_slack_ns,0.013498
tnr_1250_eco1,synth_cells,33541
tnr_1250_eco1,timed_endpoints,56189
tnr_1250_eco1,wire_length_um,366947
tnr_1250_r2,bench_cycles_per_block,64
tnr_1250_r2,cell_area_um2,7969.05
tnr_1250_r2,core_area_um2,26707.6
tnr_1250_r2,die_area_um2,27462.3
tnr_1250_r2,excepted_endpoints,2857
tnr_1250_r2,exceptions,9
tnr_1250_r2,hold_slack_ns,0.013232
tnr_1250_r2,logic_power_mw,19.1202
tnr_1250_r2,max_delays_ns,0.8
tnr_1250_r2,period_ns,0.8
tnr_1250_r2,power_mw,38.1406
tnr_1250_r2,setup_slack_ns,0.033457
tnr_1250_r2,synth_cells,33729
tnr_1250_r2,timed_endpoints,56216
tnr_1250_r2,wire_length_um,385265
tnr_eco1,bench_cycles_per_block,64
tnr_eco1,cell_area_um2,7967.08
tnr_eco1,core_area_um2,26707.6
tnr_eco1,die_area_um2,27462.3
tnr_eco1,excepted_endpoints,2831
tnr_eco1,exceptions,9
tnr_eco1,hold_slack_ns,0.00986
tnr_eco1,max_delays_ns,0.941
tnr_eco1,period_ns,0.941
tnr_eco1,power_mw,40.6789
tnr_eco1,setup_slack_ns,0.051394
tnr_eco1,synth_cells,33350
tnr_eco1,timed_endpoints,56125
tnr_eco1,wire_length_um,363324
tnr_r2,bench_cycles_per_block,64
tnr_r2,cell_area_um2,7953.51
tnr_r2,core_area_um2,26707.6
tnr_r2,die_area_um2,27462.3
tnr_r2,excepted_endpoints,2845
tnr_r2,exceptions,9
tnr_r2,hold_slack_ns,0.011448
tnr_r2,logic_power_mw,16.2055
tnr_r2,max_delays_ns,0.941
tnr_r2,period_ns,0.941
tnr_r2,power_mw,32.2553
tnr_r2,setup_slack_ns,0.05134
tnr_r2,synth_cells,33422
tnr_r2,timed_endpoints,56156
tnr_r2,wire_length_um,382288
tnr_r2s,bench_cycles_per_block,64
tnr_r2s,cell_area_um2,7892.08
tnr_r2s,core_area_um2,21275.1
tnr_r2s,die_area_um2,21949.3
tnr_r2s,die_aspect,2
tnr_r2s,excepted_endpoints,2845
tnr_r2s,exceptions,9
tnr_r2s,hold_slack_ns,0.010739
tnr_r2s,logic_power_mw,15.9375
tnr_r2s,max_delays_ns,0.941
tnr_r2s,period_ns,0.941
tnr_r2s,power_mw,31.9836
tnr_r2s,setup_slack_ns,0.049077
tnr_r2s,synth_cells,33422
tnr_r2s,timed_endpoints,56112
tnr_r2s,wire_length_um,359437
