set input 2_2_scan_replace
source flow/setup.tcl

# supplies, array supply of the macros included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Metal5 straps fill the space between two reserved tracks, VSS and VDD in neighbouring periods.
# Note that the grid's offsets place the centre of its first strap.
set core [[ord::get_db_block] getCoreArea]
set core_y [ord::dbu_to_microns [$core yMin]]
set period $rules_reserved_period
set track [expr {ceil(($core_y - $rules_reserved_offset) / $period) * $period + $rules_reserved_offset}]
set metal5_offset [expr {$track + $period / 2 - $core_y}]
set metal5_spacing [expr {$period - $rules_strap_max_width}]

# Metal4 straps lie under the TopMetal1 straps and take every rail up
set topmetal_spacing [expr {$topmetal_pitch / 2 - $topmetal_width}]
set metal4_offset $topmetal_offset
set metal4_spacing [expr {$topmetal_spacing + $topmetal_width - $metal4_width}]

define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $metal4_width -pitch $topmetal_pitch -offset $metal4_offset -spacing $metal4_spacing
add_pdn_stripe -grid core -layer Metal5 -width $rules_strap_max_width -pitch $metal5_pitch -offset $metal5_offset -spacing $metal5_spacing
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal_width -pitch $topmetal_pitch -offset $topmetal_offset -spacing $topmetal_spacing
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macros: Metal5 straps across their Metal4 supply pins, each macro's own offset to the reserved tracks
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_y [ord::dbu_to_microns [[$inst getBBox] yMin]]
    set track [expr {ceil(($macro_y - $rules_reserved_offset) / $period) * $period + $rules_reserved_offset}]
    set name [$inst getName]
    define_pdn_grid -name $name -macro -instances [list $name] -grid_over_boundary
    add_pdn_stripe -grid $name -layer Metal5 -width $rules_strap_max_width -pitch $macro_metal5_pitch \
        -offset [expr {$track + $period / 2 - $macro_y}] -spacing $metal5_spacing
    add_pdn_connect -grid $name -layers {Metal4 Metal5}
    add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}

pdngen

# Reserved tracks of the chip go in once the grid stands, because the grid builder drops a strap
# that comes near an obstruction. The straps above keep the wide-metal spacing from them.
source $build/reserved.tcl

write_db $build/2_3_power_grid.odb
