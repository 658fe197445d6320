set input 2_3_power_grid
source flow/setup.tcl
read_sdc $sdc_func

global_placement -timing_driven -density $place_density

write_db $build/3_1_global_place.odb
