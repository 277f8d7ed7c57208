name,figure,value
tnr,bench_cycles_per_block,64
tnr,cell_area_um2,7852.22
tnr,core_area_um2,26707.6
tnr,die_area_um2,27462.3
tnr,excepted_endpoints,2829
tnr,exceptions,9
tnr,hold_slack_ns,0.010978
tnr,max_delays_ns,0.941
tnr,period_ns,0.941
tnr,power_mw,40.0277
tnr,setup_slack_ns,0.044427
tnr,synth_cells,33337
tnr,timed_endpoints,55895
tnr,wire_length_um,358180
