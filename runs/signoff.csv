name,figure,value
srx_chan,bench_cycles,159511
srx_chan,bench_eight_pass_cycles,4560
srx_chan,bench_idle_end_ns,401033
srx_chan,bench_idle_start_ns,201106
srx_chan,bench_workload_end_ns,1.1348e+06
srx_chan,bench_workload_start_ns,134590
srx_chan,cell_area_um2,740961
srx_chan,core_area_um2,1.42892e+06
srx_chan,die_area_um2,1.44966e+06
srx_chan,excepted_endpoints,0
srx_chan,exceptions,2
srx_chan,hold_slack_ns,0.098729
srx_chan,period_ns,7.299
srx_chan,power_mw,9.36789
srx_chan,setup_slack_ns,0.696959
srx_chan,synth_cells,34572
srx_chan,timed_endpoints,30688
srx_chan,wire_length_um,2.30517e+06
srx_top,bench_cycles,159511
srx_top,bench_eight_pass_cycles,4560
srx_top,bench_idle_end_ns,401033
srx_top,bench_idle_start_ns,201106
srx_top,bench_workload_end_ns,1.1348e+06
srx_top,bench_workload_start_ns,134590
srx_top,cell_area_um2,836237
srx_top,core_area_um2,9.81451e+06
srx_top,die_area_um2,9.96401e+06
srx_top,excepted_endpoints,1160
srx_top,exceptions,22
srx_top,hold_slack_ns,0.041985
srx_top,max_delays_ns,67.299
srx_top,period_ns,7.299
srx_top,power_mw,16.1109
srx_top,setup_slack_ns,0.584576
srx_top,synth_cells,18121
srx_top,timed_endpoints,43431
srx_top,wire_length_um,5.72219e+06
