name,figure,value
lacebark_tce,bench_element_cycles,6610
lacebark_tce,bench_ir_window_end_ns,309884
lacebark_tce,bench_ir_window_start_ns,297135
lacebark_tce,bench_shift_window_end_ns,55886
lacebark_tce,bench_shift_window_start_ns,5646
lacebark_tce,cell_area_um2,1.68865e+06
lacebark_tce,core_area_um2,4.39729e+06
lacebark_tce,die_area_um2,4.67384e+06
lacebark_tce,excepted_endpoints,8595
lacebark_tce,exceptions,22
lacebark_tce,hold_slack_ns,0.109725
lacebark_tce,max_delays_ns,26.4516
lacebark_tce,period_ns,6.4516
lacebark_tce,power_mw,146.063
lacebark_tce,setup_slack_ns,0.320898
lacebark_tce,synth_cells,101615
lacebark_tce,timed_endpoints,81835
lacebark_tce,wire_length_um,6.99725e+06
lacebark_tce_shift,bench_element_cycles,6610
lacebark_tce_shift,bench_ir_window_end_ns,309884
lacebark_tce_shift,bench_ir_window_start_ns,297135
lacebark_tce_shift,bench_shift_window_end_ns,55886
lacebark_tce_shift,bench_shift_window_start_ns,5646
lacebark_tce_shift,cell_area_um2,1.68865e+06
lacebark_tce_shift,core_area_um2,4.39729e+06
lacebark_tce_shift,die_area_um2,4.67384e+06
lacebark_tce_shift,excepted_endpoints,8595
lacebark_tce_shift,exceptions,22
lacebark_tce_shift,hold_slack_ns,0.109725
lacebark_tce_shift,max_delays_ns,26.4516
lacebark_tce_shift,period_ns,6.4516
lacebark_tce_shift,power_mw,39.15
lacebark_tce_shift,setup_slack_ns,0.320898
lacebark_tce_shift,synth_cells,101615
lacebark_tce_shift,timed_endpoints,81835
lacebark_tce_shift,wire_length_um,6.99725e+06
