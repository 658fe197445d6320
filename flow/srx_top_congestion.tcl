set input 3_3_detail_place
source flow/setup.tcl

# A trial global route of the placement, before the clock tree, for the congestion map. Lower
# layers are derated for pin access, and the channels between the partitions keep their full
# Metal3 and Metal5 capacity, since their pins take every free track there.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set column_west [expr {$edge_x + $partition_width}]
set column_east [expr {$column_west + $column_width}]
set channel_south [expr {$edge_y + $partition_height}]
set channel_north [expr {$channel_south + $channel}]
foreach layer {Metal3 Metal5} {
    foreach {west east} [list 0 $column_west $column_east $die_width] {
        set_global_routing_region_adjustment [list $west $channel_south $east $channel_north] -layer $layer -adjustment 0
    }
}

global_route -congestion_report_file $build/congestion.rpt -allow_congestion -verbose
