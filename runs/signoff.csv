name,figure,value
engine,bench_cycles_per_region,256
engine,cell_area_um2,3697.42
engine,core_area_um2,18065.2
engine,die_area_um2,19744.8
engine,excepted_endpoints,0
engine,exceptions,1
engine,hold_slack_ns,0.006674
engine,period_ns,0.943
engine,power_mw,54.4364
engine,setup_slack_ns,0.015262
engine,synth_cells,22971
engine,timed_endpoints,16644
engine,wire_length_um,191001
prefilter,bench_cycles_per_region,256
prefilter,cell_area_um2,2846.51
prefilter,core_area_um2,213766
prefilter,die_area_um2,215890
prefilter,excepted_endpoints,2144
prefilter,exceptions,9
prefilter,hold_slack_ns,0.003271
prefilter,max_delays_ns,0.943
prefilter,period_ns,0.943
prefilter,power_mw,444.729
prefilter,setup_slack_ns,0.02312
prefilter,synth_cells,13029
prefilter,timed_endpoints,19574
prefilter,wire_length_um,390320
