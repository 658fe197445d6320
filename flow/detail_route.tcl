set input 5_2_antenna
source flow/setup.tcl
source flow/clock_nets.tcl
source flow/layout_rules.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
assign_clock_layers $clock_port

# Trunks are routed first and held to their layers net by net, so that their pins are reached
# by short stacks while the rows are still open.
lassign [clock_nets $clock_port] trunk leaves
set trunk [lmap net $trunk { $net getName }]
set_net_layers [lindex $rules_trunk_layers 0]-[lindex $rules_trunk_layers end] [get_nets $trunk]
detailed_route -output_drc $build/5_3_route_drc.rpt -or_seed $route_seed -verbose 1 -first_nets $trunk

# the router's own check, then wiring, antennas and the clock layers
detailed_route -check_only -output_drc $build/5_3_route_check.rpt
set markers [router_markers $build/5_3_route_check.rpt]
set wiring [wiring_faults]
set antennas [check_antennas -report_file $build/5_3_antenna.txt]
set clock_faults [report_clock_layers $clock_port $build/5_3_clock_layers.txt]
puts "router markers $markers, wiring faults $wiring, antenna violations $antennas, clock wires off their layers $clock_faults"

# the database before extraction, which would drop the router's patches
write_db $build/5_3_detail_route.odb
if {$markers || $wiring || $antennas || $clock_faults} {
    error "routing left faults: $markers router markers, $wiring wiring faults, $antennas antenna violations, $clock_faults clock wires off their layers"
}
