name,figure,value
engine,bench_cycles_per_region,256
engine,bench_survivor_mix_record_spacing,1
engine,bench_survivor_record_spacing,1
engine,cell_area_um2,3919.45
engine,core_area_um2,18065.2
engine,die_area_um2,19744.8
engine,excepted_endpoints,0
engine,exceptions,1
engine,hold_slack_ns,0.003864
engine,period_ns,0.943
engine,power_mw,55.1219
engine,setup_slack_ns,0.019409
engine,synth_cells,25296
engine,timed_endpoints,17772
engine,wire_length_um,200380
prefilter,bench_cycles_per_region,256
prefilter,bench_survivor_mix_record_spacing,1
prefilter,bench_survivor_record_spacing,1
prefilter,cell_area_um2,2856.82
prefilter,core_area_um2,213766
prefilter,die_area_um2,215890
prefilter,excepted_endpoints,2144
prefilter,exceptions,9
prefilter,hold_slack_ns,0.008826
prefilter,max_delays_ns,0.943
prefilter,period_ns,0.943
prefilter,power_mw,450.069
prefilter,setup_slack_ns,0.007129
prefilter,synth_cells,13029
prefilter,timed_endpoints,19574
prefilter,wire_length_um,390926
