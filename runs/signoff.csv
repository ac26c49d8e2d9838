name,figure,value
engine,bench_cycles_per_region,256
engine,bench_survivor_record_spacing,1
engine,cell_area_um2,4450.24
engine,core_area_um2,19744.8
engine,die_area_um2,21499.1
engine,excepted_endpoints,0
engine,exceptions,1
engine,hold_slack_ns,0.006506
engine,period_ns,0.943
engine,power_mw,56.7168
engine,setup_slack_ns,0.016488
engine,synth_cells,28100
engine,timed_endpoints,20896
engine,wire_length_um,228039
prefilter,bench_cycles_per_region,256
prefilter,bench_survivor_record_spacing,1
prefilter,cell_area_um2,2996.51
prefilter,core_area_um2,230043
prefilter,die_area_um2,232247
prefilter,excepted_endpoints,2144
prefilter,exceptions,9
prefilter,hold_slack_ns,0.002288
prefilter,max_delays_ns,0.943
prefilter,period_ns,0.943
prefilter,power_mw,462.959
prefilter,setup_slack_ns,0.000607
prefilter,synth_cells,13029
prefilter,timed_endpoints,19574
prefilter,wire_length_um,408294
