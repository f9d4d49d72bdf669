name,figure,value
ldl,bench_lanes,2
ldl,bench_update_cycles,108
ldl,cell_area_um2,10436.5
ldl,core_area_um2,31425.7
ldl,die_area_um2,31425.7
ldl,excepted_endpoints,8
ldl,exceptions,5
ldl,hold_slack_ns,0.008321
ldl,max_delays_ns,1.072
ldl,period_ns,1.072
ldl,power_mw,43.401
ldl,setup_slack_ns,0.034422
ldl,synth_cells,48507
ldl,timed_endpoints,80433
ldl,update_fma_cycles,216
ldl,wire_length_um,855880
