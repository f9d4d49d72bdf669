name,figure,value
ldl,bench_lanes,2
ldl,bench_update_cycles,108
ldl,cell_area_um2,10836
ldl,core_area_um2,31425.7
ldl,die_area_um2,31425.7
ldl,excepted_endpoints,8
ldl,exceptions,5
ldl,hold_slack_ns,0.008663
ldl,max_delays_ns,10.937
ldl,period_ns,0.937
ldl,power_mw,46.4775
ldl,setup_slack_ns,0.025119
ldl,synth_cells,49789
ldl,timed_endpoints,81419
ldl,update_fma_cycles,216
ldl,wire_length_um,904617
ldl_eco,bench_lanes,2
ldl_eco,bench_update_cycles,108
ldl_eco,cell_area_um2,10476.5
ldl_eco,core_area_um2,31425.7
ldl_eco,die_area_um2,31425.7
ldl_eco,excepted_endpoints,8
ldl_eco,exceptions,5
ldl_eco,hold_slack_ns,0.007819
ldl_eco,max_delays_ns,10.937
ldl_eco,period_ns,0.937
ldl_eco,power_mw,45.7771
ldl_eco,setup_slack_ns,0.03002
ldl_eco,synth_cells,48300
ldl_eco,timed_endpoints,80301
ldl_eco,update_fma_cycles,216
ldl_eco,wire_length_um,798060
