set input 2_2_scan_replace
source flow/setup.tcl

# supplies, array supply of the macros and the partitions' pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Metal5 straps fill the space between two reserved tracks, as in the partition. One pair lies
# in the middle of the channels between partitions, where it feeds the rails of the repair
# buffers, and the channel pins keep off its tracks.
set core [[ord::get_db_block] getCoreArea]
set core_y [ord::dbu_to_microns [$core yMin]]
set period $rules_reserved_period
set channel_middle [expr {$edge_y + $partition_height + $channel / 2}]
set strap_track [expr {round($channel_middle / $period - 1) * $period}]
set track [expr {$strap_track - floor(($strap_track - $core_y) / $metal5_pitch) * $metal5_pitch}]
set metal5_offset [expr {$track + $period / 2 - $core_y}]
set metal5_spacing [expr {$period - $rules_strap_max_width}]

# Metal4 straps lie under the TopMetal1 straps and take every rail up
set topmetal1_spacing [expr {$topmetal1_pitch / 2 - $topmetal1_width}]
set metal4_spacing [expr {$topmetal1_spacing + $topmetal1_width - $metal4_width}]
set topmetal2_spacing [expr {$topmetal2_pitch / 2 - $topmetal2_width}]

# core grid, its TopMetal2 straps the supply pins of the top
define_pdn_grid -name core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $metal4_width -pitch $topmetal1_pitch -offset $topmetal1_offset -spacing $metal4_spacing
add_pdn_stripe -grid core -layer Metal5 -width $rules_strap_max_width -pitch $metal5_pitch -offset $metal5_offset -spacing $metal5_spacing
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset -spacing $topmetal1_spacing
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -pitch $topmetal2_pitch -offset $topmetal2_offset -spacing $topmetal2_spacing
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their Metal4 supply pins, each macro's own offset to the reserved tracks
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $block_master} continue
    set macro_y [ord::dbu_to_microns [[$inst getBBox] yMin]]
    set track [expr {ceil(($macro_y - $rules_reserved_offset) / $period) * $period + $rules_reserved_offset}]
    set name [$inst getName]
    set pattern [string map {\\ \\\\ [ \\[ ] \\] . \\.} $name]
    define_pdn_grid -name $name -macro -instances [list "^$pattern\$"] -grid_over_boundary
    add_pdn_stripe -grid $name -layer Metal5 -width $rules_strap_max_width -pitch $macro_metal5_pitch \
        -offset [expr {$track + $period / 2 - $macro_y}] -spacing $metal5_spacing
    add_pdn_connect -grid $name -layers {Metal4 Metal5}
    add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}

# partitions: the top's TopMetal2 straps land on their TopMetal1 supply pins
define_pdn_grid -name partitions -macro -cells [list "^$block_master\$"] -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# pdngen joins the short TopMetal1 pieces in the channels between the partitions by narrow
# TopMetal2 straps, which come closer to the regular straps than TopMetal2's wide-metal spacing
# allows (TM2.bR, 5 um). The channels hold no cells, and their pieces reach the grid through the
# rails and Metal5, so those straps go with their vias.
proc via_top {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    [$via getTopLayer] getName
}

set narrow {}
foreach net [list [[ord::get_db_block] findNet VDD] [[ord::get_db_block] findNet VSS]] {
    foreach swire [$net getSWires] {
        set straps {}
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" && \
                    min([$box getDX], [$box getDY]) < [ord::microns_to_dbu $topmetal2_width]} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend narrow $box
            }
        }
        foreach box [$swire getWires] {
            if {![$box isVia] || [lsearch -exact $narrow $box] >= 0} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 && [via_top $box] eq "TopMetal2"} {
                    lappend narrow $box
                    break
                }
            }
        }
    }
}
set pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            if {[[$pin_box getTechLayer] getName] eq "TopMetal2" && \
                    min([$pin_box getDX], [$pin_box getDY]) < [ord::microns_to_dbu $topmetal2_width]} {
                odb::dbBox_destroy $pin_box
                incr pins
            }
        }
    }
}
foreach box $narrow {
    odb::dbSBox_destroy $box
}
puts "narrow TopMetal2 straps, their vias and pins removed: [llength $narrow], $pins"

# Reserved tracks of the chip go in once the grid stands, because the grid builder drops a
# strap that comes near an obstruction.
source $build/reserved.tcl

write_db $build/2_3_power_grid.odb
