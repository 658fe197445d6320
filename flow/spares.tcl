set input 2_3_power_grid
source flow/setup.tcl
source flow/spare_cells.tcl

place_spare_groups $spare_area $spare_pitch $spare_reach $spare_rows

# The partition's list is complete here, the top's once its pin-end regions have their groups.
if {$level eq "srx_chan"} {
    write_spare_list $build/spare_cells.txt
}

write_db $build/2_4_spares.odb
