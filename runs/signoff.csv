name,figure,value
srx_chan,bench_cycles,159511
srx_chan,bench_eight_pass_cycles,4560
srx_chan,bench_idle_end_ns,401033
srx_chan,bench_idle_start_ns,201106
srx_chan,bench_workload_end_ns,1.1348e+06
srx_chan,bench_workload_start_ns,134590
srx_chan,cell_area_um2,760807
srx_chan,core_area_um2,1.6303e+06
srx_chan,die_area_um2,1.65237e+06
srx_chan,excepted_endpoints,0
srx_chan,exceptions,2
srx_chan,hold_slack_ns,0.105362
srx_chan,period_ns,7.299
srx_chan,power_mw,9.74258
srx_chan,setup_slack_ns,0.484079
srx_chan,synth_cells,34708
srx_chan,timed_endpoints,30787
srx_chan,wire_length_um,2.37793e+06
srx_top,bench_cycles,159511
srx_top,bench_eight_pass_cycles,4560
srx_top,bench_idle_end_ns,401033
srx_top,bench_idle_start_ns,201106
srx_top,bench_workload_end_ns,1.1348e+06
srx_top,bench_workload_start_ns,134590
srx_top,cell_area_um2,850959
srx_top,core_area_um2,1.08061e+07
srx_top,die_area_um2,1.09632e+07
srx_top,excepted_endpoints,1190
srx_top,exceptions,22
srx_top,hold_slack_ns,0.035123
srx_top,max_delays_ns,67.299
srx_top,period_ns,7.299
srx_top,power_mw,52.6882
srx_top,setup_slack_ns,1.05569
srx_top,synth_cells,18251
srx_top,timed_endpoints,43501
srx_top,wire_length_um,5.57066e+06
srx_top_eco,bench_cycles,159511
srx_top_eco,bench_eight_pass_cycles,4560
srx_top_eco,bench_idle_end_ns,401033
srx_top_eco,bench_idle_start_ns,201106
srx_top_eco,bench_workload_end_ns,1.1348e+06
srx_top_eco,bench_workload_start_ns,134590
srx_top_eco,cell_area_um2,850959
srx_top_eco,core_area_um2,1.08061e+07
srx_top_eco,die_area_um2,1.09632e+07
srx_top_eco,excepted_endpoints,1190
srx_top_eco,exceptions,22
srx_top_eco,hold_slack_ns,0.035123
srx_top_eco,max_delays_ns,67.299
srx_top_eco,period_ns,7.299
srx_top_eco,power_mw,52.6882
srx_top_eco,setup_slack_ns,1.05569
srx_top_eco,synth_cells,18241
srx_top_eco,timed_endpoints,43503
srx_top_eco,wire_length_um,5.57078e+06
