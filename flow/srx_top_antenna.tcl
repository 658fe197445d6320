set input 5_1_global_route
source flow/setup.tcl
source flow/srx_top_clock_nets.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
foreach port [list $clock_port $adc_clock_port] {
    assign_clock_layers $port
}

# diodes and bridges on the routes
repair_antennas $diode_master -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
check_antennas -report_file $build/5_2_antenna.txt

write_db $build/5_2_antenna.odb
