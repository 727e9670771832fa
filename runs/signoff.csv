name,figure,value
a2a_slice,bench_bist_cycles,2594
a2a_slice,bench_cycles_per_kbeat,1234
a2a_slice,cell_area_um2,6876.92
a2a_slice,core_area_um2,22287.6
a2a_slice,die_area_um2,22951
a2a_slice,excepted_endpoints,10870
a2a_slice,exceptions,7
a2a_slice,hold_slack_ns,0.009846
a2a_slice,period_ns,0.941
a2a_slice,power_mw,31.2837
a2a_slice,setup_slack_ns,0.056623
a2a_slice,synth_cells,31264
a2a_slice,timed_endpoints,58532
a2a_slice,wire_length_um,353661
a2a_top,bench_bist_cycles,2594
a2a_top,bench_cycles_per_kbeat,1234
a2a_top,cell_area_um2,7864.09
a2a_top,core_area_um2,129936
a2a_top,die_area_um2,133235
a2a_top,excepted_endpoints,10903
a2a_top,exceptions,15
a2a_top,hold_slack_ns,0.00985
a2a_top,max_delays_ns,0.941
a2a_top,period_ns,0.941
a2a_top,power_mw,148.212
a2a_top,setup_slack_ns,0.020024
a2a_top,synth_cells,29813
a2a_top,timed_endpoints,63495
a2a_top,wire_length_um,878922
