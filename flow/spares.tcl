set input 2_3_power_grid
source flow/setup.tcl
source flow/spare_cells.tcl

place_spare_groups $spare_area $spare_pitch $spare_reach $spare_rows

write_db $build/2_4_spares.odb
