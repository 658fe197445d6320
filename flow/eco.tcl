set input 5_3_detail_route
source flow/setup.tcl
source flow/clock_nets.tcl
source flow/layout_rules.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
source flow/corners.tcl
assign_clock_layers $clock_port
lassign [clock_nets $clock_port] trunk leaves
set_net_layers [lindex $rules_trunk_layers 0]-[lindex $rules_trunk_layers end] [get_nets [lmap net $trunk { $net getName }]]

# last setup and hold misses on extracted wires, rerouted round by round
set_extraction_rules_file $rcx_rules
# The routed repair takes misses only. The setup margin is spent before routing, and the
# partition's utilization stands within a few tenths of a point of its limit.
repair_extracted_timing 0.0 $hold_margin $rcx_rules $route_seed

# checks as after routing
detailed_route -check_only -output_drc $build/5_4_route_check.rpt
set markers [router_markers $build/5_4_route_check.rpt]
set wiring [wiring_faults]
set antennas [check_antennas -report_file $build/5_4_antenna.txt]
set clock_faults [report_clock_layers $clock_port $build/5_4_clock_layers.txt]
puts "router markers $markers, wiring faults $wiring, antenna violations $antennas, clock wires off their layers $clock_faults"

write_db $build/5_4_eco.odb
if {$markers || $wiring || $antennas || $clock_faults} {
    error "the routed repair left faults: $markers router markers, $wiring wiring faults, $antennas antenna violations, $clock_faults clock wires off their layers"
}

# timing on the extracted wires of the result
extract_parasitics -for_timing -ext_model_file $rcx_rules
set report $build/5_4_eco.txt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_4_electrical.txt
report_tree_latency $report
