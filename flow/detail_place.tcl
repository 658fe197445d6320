set input 3_2_scan_stitch
source flow/setup.tcl
read_sdc $sdc_func

# port buffers, then electrical and setup repair under ideal clocks
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup
source flow/unloaded_buffers.tcl
remove_unloaded_buffers

detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_worst_slack -max > $build/3_3_timing.txt
report_tns >> $build/3_3_timing.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 3 >> $build/3_3_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/3_3_electrical.txt
report_design_area

write_db $build/3_3_detail_place.odb
write_def $build/3_3_detail_place.def
write_verilog $build/3_3_detail_place.v
