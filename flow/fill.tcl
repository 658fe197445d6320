set input 5_4_eco
source flow/setup.tcl
source flow/layout_rules.tcl

filler_placement $fill_masters
global_connect
check_placement -verbose

# fill must leave the routes clean
detailed_route -check_only -output_drc $build/5_5_route_check.rpt
set markers [router_markers $build/5_5_route_check.rpt]

write_db $build/5_5_fill.odb
if {$markers} {
    error "$markers router markers after fill, in $build/5_5_route_check.rpt"
}
