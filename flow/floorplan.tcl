source flow/setup.tcl
read_sdc $sdc_func

# outline and rows
set core [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site CoreSite

# tracks on the cells' grid, 0.48 um across and 0.42 um along the rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# soft-symbol buffer at the north edge, east of the middle
set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set x [expr {floor(($die_width - $core_margin_x - $macro_east_channel - $width) / 0.48) * 0.48}]
    set rows [expr {floor(($die_height - 2 * $core_margin_y - $height) / 3.78)}]
    set y [expr {$core_margin_y + $rows * 3.78}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macro_orientation -exact
    $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Signal pins in groups from the south-east corner, each group's share of the band as its share
# of the pins. Buses keep their bit order.
set band [expr {$pin_share * $die_height}]
set total [llength [get_ports [concat {*}$pin_groups]]]
set low 0.0
foreach patterns $pin_groups {
    set ports [get_ports $patterns]
    set high [expr {$low + $band * [llength $ports] / $total}]
    set_io_pin_constraint -pin_names $ports -region [format "%s:%.2f-%.2f" $pin_edge $low $high]
    puts [format "pins %-20s %3d at %7.2f to %7.2f um" $patterns [llength $ports] $low $high]
    set low $high
}
foreach bus {pass_corr_data pass_repl_data reg_addr reg_wdata rpt_data bist_addr bist_din bist_bm bist_dout scan_in scan_out} {
    set_io_pin_constraint -pin_names [get_ports $bus*] -group -order
}

# Core clock in the middle of the edge on a trunk layer, off the reserved tracks. The height is
# a whole number of reserved periods, so the track stays clear in the mirrored orientations too.
set pitch 0.42
set clock_y [expr {round($die_height / 2 / $pitch) * $pitch}]
set phase [expr {($clock_y - $rules_reserved_offset) / $rules_reserved_period}]
if {abs($phase - round($phase)) < 1e-6} {
    set clock_y [expr {$clock_y + $pitch}]
}
if {$clock_pin_layer ni $rules_trunk_layers} {
    error "clock pin layer $clock_pin_layer is no clock trunk layer ($rules_trunk_layers)"
}
place_pin -pin_name core_clk -layer $clock_pin_layer -location [list $die_width $clock_y] -force_to_die_boundary
place_pins -hor_layers $pin_layer -ver_layers Metal2

write_db $build/2_1_floorplan.odb
