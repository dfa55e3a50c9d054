name,figure,value
lacebark_tce,bench_element_cycles,6610
lacebark_tce,bench_ir_window_end_ns,309884
lacebark_tce,bench_ir_window_start_ns,297135
lacebark_tce,cell_area_um2,1.70522e+06
lacebark_tce,core_area_um2,4.39729e+06
lacebark_tce,die_area_um2,4.67384e+06
lacebark_tce,excepted_endpoints,8756
lacebark_tce,exceptions,22
lacebark_tce,hold_slack_ns,0.108892
lacebark_tce,max_delays_ns,26.4516
lacebark_tce,period_ns,6.4516
lacebark_tce,power_mw,148.303
lacebark_tce,setup_slack_ns,0.243464
lacebark_tce,synth_cells,101723
lacebark_tce,timed_endpoints,81916
lacebark_tce,wire_length_um,7.0626e+06
