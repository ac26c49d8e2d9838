name,figure,value
engine,bench_cycles_per_region,256
engine,cell_area_um2,3696.31
engine,core_area_um2,18065.2
engine,die_area_um2,19744.8
engine,excepted_endpoints,0
engine,exceptions,1
engine,hold_slack_ns,0.004207
engine,period_ns,0.943
engine,power_mw,54.4382
engine,setup_slack_ns,0.000408
engine,synth_cells,22971
engine,timed_endpoints,16644
engine,wire_length_um,190998
prefilter,bench_cycles_per_region,256
prefilter,cell_area_um2,2640.44
prefilter,core_area_um2,213766
prefilter,die_area_um2,215890
prefilter,excepted_endpoints,2144
prefilter,exceptions,9
prefilter,hold_slack_ns,0.007714
prefilter,max_delays_ns,0.943
prefilter,period_ns,0.943
prefilter,power_mw,444.656
prefilter,setup_slack_ns,0.006074
prefilter,synth_cells,13029
prefilter,timed_endpoints,19574
prefilter,wire_length_um,389959
