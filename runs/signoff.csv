name,figure,value
bf_slice,bench_bin_cycles,2890
bf_slice,cell_area_um2,892008
bf_slice,core_area_um2,3.84874e+06
bf_slice,die_area_um2,3.913e+06
bf_slice,excepted_endpoints,0
bf_slice,exceptions,1
bf_slice,hold_slack_ns,0.039814
bf_slice,period_ns,11.428
bf_slice,power_mw,15.6745
bf_slice,setup_slack_ns,0.18945
bf_slice,synth_cells,47380
bf_slice,timed_endpoints,27940
bf_slice,wire_length_um,2.37334e+06
figeac_bf,bench_bin_cycles,2890
figeac_bf,bench_cycles,188592
figeac_bf,cell_area_um2,447210
figeac_bf,core_area_um2,2.43418e+07
figeac_bf,die_area_um2,2.4738e+07
figeac_bf,excepted_endpoints,1124
figeac_bf,exceptions,7
figeac_bf,hold_slack_ns,0.061303
figeac_bf,max_delays_ns,11.428
figeac_bf,period_ns,11.428
figeac_bf,power_mw,73.4294
figeac_bf,setup_slack_ns,0.916245
figeac_bf,synth_cells,15849
figeac_bf,timed_endpoints,13583
figeac_bf,wire_length_um,2.46363e+06
