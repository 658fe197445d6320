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

# Pins are release 1.3's, the chip's floorplan having been built around them.
source flow/frozen_pins.tcl
place_frozen_pins $frozen_interface

write_db $build/2_1_floorplan.odb
