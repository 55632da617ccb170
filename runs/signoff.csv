name,figure,value
valley_tm,bench_cycles_per_bundle,12
valley_tm,bench_read_return_cycles,9
valley_tm,cell_area_um2,19613.8
valley_tm,core_area_um2,63743.6
valley_tm,die_area_um2,64861.6
valley_tm,excepted_endpoints,3142
valley_tm,exceptions,24
valley_tm,hold_slack_ns,0.001401
valley_tm,max_delays_ns,11.111
valley_tm,period_ns,1.111
valley_tm,setup_slack_ns,0.027189
valley_tm,synth_cells,124589
valley_tm,timed_endpoints,92044
valley_tm,wire_length_um,1.16121e+06
