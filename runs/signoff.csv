name,figure,value
ldl,bench_lanes,2
ldl,bench_update_cycles,108
ldl,cell_area_um2,10446.7
ldl,core_area_um2,31425.7
ldl,die_area_um2,31425.7
ldl,excepted_endpoints,8
ldl,exceptions,5
ldl,hold_slack_ns,0.008725
ldl,max_delays_ns,10.937
ldl,period_ns,0.937
ldl,power_mw,45.8796
ldl,setup_slack_ns,0.026852
ldl,synth_cells,48576
ldl,timed_endpoints,80478
ldl,update_fma_cycles,216
ldl,wire_length_um,859683
