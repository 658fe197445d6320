set input 2_4_spares
source flow/setup.tcl
read_sdc $sdc_func

global_placement -timing_driven -density $place_density

write_db $build/3_1_global_place.odb
