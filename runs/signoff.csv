name,figure,value
lacebark_tce,bench_element_cycles,6610
lacebark_tce,bench_ir_window_end_ns,309884
lacebark_tce,bench_ir_window_start_ns,297135
lacebark_tce,cell_area_um2,1.64276e+06
lacebark_tce,core_area_um2,4.43734e+06
lacebark_tce,die_area_um2,4.71513e+06
lacebark_tce,excepted_endpoints,8756
lacebark_tce,exceptions,22
lacebark_tce,hold_slack_ns,0.109619
lacebark_tce,max_delays_ns,26.4516
lacebark_tce,period_ns,6.4516
lacebark_tce,power_mw,146.969
lacebark_tce,setup_slack_ns,0.224767
lacebark_tce,synth_cells,101723
lacebark_tce,timed_endpoints,81916
lacebark_tce,wire_length_um,7.20222e+06
