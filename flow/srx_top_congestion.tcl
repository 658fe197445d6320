set input 3_3_detail_place
source flow/setup.tcl

# A trial global route of the placement, before the clock tree, for the congestion map
source flow/srx_top_route_layers.tcl
global_route -congestion_report_file $build/congestion.rpt -allow_congestion -verbose
