set input 4_2_clock_repair
source flow/setup.tcl
source flow/clock_nets.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
source flow/corners.tcl
assign_clock_layers $clock_port

global_route -guide_file $build/5_1_global_route.guide -verbose

# repair on the routes' parasitics, then the routes of what moved
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# reports
estimate_parasitics -global_routing
set report $build/5_1_global_route.txt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_1_electrical.txt
report_tree_latency $report
report_design_area

write_db $build/5_1_global_route.odb
