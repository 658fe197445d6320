set input 4_1_clock_tree
source flow/setup.tcl
source flow/clock_nets.tcl

# Port budgets count from the mean arrival of the tree once it is built.
set ::clock_tree_built 1
read_sdc $sdc_func
source flow/corners.tcl
assign_clock_layers $clock_port

# Scan enable and reset trees again on the placement of the clock tree stage, which moves clock
# gates. The legalizer places their cells after repair.
source flow/signal_tree.tcl
remove_signal_trees
build_signal_trees

# setup at the slow corner, then hold at both
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
set before [rsz::design_area]
repair_timing -hold -hold_margin $hold_margin
set hold_area [expr {[rsz::design_area] - $before}]

detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set report $build/4_2_clock_repair.txt
set file [open $report w]
puts $file [format "cell area added by hold repair %.1f um2" [expr {$hold_area * 1e12}]]
close $file
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/4_2_electrical.txt
report_design_area

write_db $build/4_2_clock_repair.odb
