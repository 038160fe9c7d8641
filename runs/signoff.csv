name,figure,value
bf_slice,bench_bin_cycles,2890
bf_slice,cell_area_um2,931410
bf_slice,core_area_um2,3.84874e+06
bf_slice,die_area_um2,3.913e+06
bf_slice,excepted_endpoints,0
bf_slice,exceptions,1
bf_slice,hold_slack_ns,0.065914
bf_slice,period_ns,11.428
bf_slice,power_mw,23.5459
bf_slice,setup_slack_ns,0.584649
bf_slice,synth_cells,46859
bf_slice,timed_endpoints,27908
bf_slice,wire_length_um,2.39558e+06
