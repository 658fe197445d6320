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

# Pin-end regions' VDD. The Metal5 strap in the channel and the rails feed the regions from the
# column through about 60 ohm, too much for the input buffers that drive the channel wires.
# A TopMetal1 strap runs along each channel above the VSS stubs and is stitched to the regions'
# rails. At the channel's mouth it joins a short TopMetal1 strap in the column that lands on the
# TopMetal2 VDD straps on either side of the channel, so the top's supply pins stay as they are.
# The mouth strap is vertical, because a horizontal one across the hub would cut its TopMetal1
# signal tracks.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set space [[$tech findLayer TopMetal1] getSpacing]
set width [ord::microns_to_dbu $topmetal1_width]
set half [expr {$width / 2}]
set channel_bottom [ord::microns_to_dbu [expr {$edge_y + $partition_height}]]
set channel_top [ord::microns_to_dbu [expr {$edge_y + $partition_height + $channel}]]
set column_west [ord::microns_to_dbu [expr {$edge_x + $partition_width}]]
set column_east [ord::microns_to_dbu [expr {$edge_x + $partition_width + $column_width}]]

proc net_boxes {net layer} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

proc block_via {prefix} {
    foreach via [[ord::get_db_block] getVias] {
        if {[string match $prefix* [$via getName]]} {
            return $via
        }
    }
    error "no via $prefix* in the grid"
}

proc clear_of {boxes x1 y1 x2 y2 margin} {
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 < $x2 + $margin && $bx2 > $x1 - $margin && $by1 < $y2 + $margin && $by2 > $y1 - $margin} {
            return 0
        }
    }
    return 1
}

set vss_topmetal1 [net_boxes $vss TopMetal1]
set vss_metal4 [net_boxes $vss Metal4]
set vdd_metal4 [net_boxes $vdd Metal4]
set stub_top $channel_bottom
foreach box $vss_topmetal1 {
    lassign $box x1 y1 x2 y2
    if {$y1 >= $channel_bottom && $y2 <= $channel_top} {
        set stub_top [expr {max($stub_top, $y2)}]
    }
}
set strap_bottom [expr {$stub_top + $space}]
set strap_top [expr {$channel_top - $space}]

# rails and Metal5 strap of the channel
set rails {}
foreach box [net_boxes $vdd Metal1] {
    lassign $box x1 y1 x2 y2
    if {$y1 > $channel_bottom && $y2 < $channel_top && $x1 < $column_west && $x2 > $column_east} {
        lappend rails [expr {($y1 + $y2) / 2}]
    }
}
set slot {}
foreach box [net_boxes $vdd Metal5] {
    lassign $box x1 y1 x2 y2
    if {$y1 > $channel_bottom && $y2 < $channel_top} {
        set slot [list $y1 $y2 $x1 $x2]
    }
}
if {[llength $rails] != 2 || $slot eq {}} {
    error "channel VDD: [llength $rails] rails and Metal5 strap '$slot', expected two rails and one strap"
}
lassign $slot slot_bottom slot_top strap_west strap_east
set slot_middle [expr {($slot_bottom + $slot_top) / 2}]
set rail_bottom [expr {[tcl::mathfunc::min {*}$rails] - [ord::microns_to_dbu $rail_width] / 2}]
set rail_top [expr {[tcl::mathfunc::max {*}$rails] + [ord::microns_to_dbu $rail_width] / 2}]

set rail_vias [list [block_via via1_2_1000_440] [block_via via2_3_1000_440] [block_via via3_4_1000_440]]
set metal4_via [block_via via4_5_1000_1420]
set topvia1 [block_via via5_6_4000_1420]
set topvia2 [block_via via6_7_4000_10000]
set swire [odb::dbSWire_create $vdd ROUTED]
set metal4 [$tech findLayer Metal4]

# The via stack leaves too little Metal3 on a rail for the layer's minimum area, so each stitch
# gets a pad as long as the area needs at the layer's width.
set metal3 [$tech findLayer Metal3]
set metal3_height [$metal3 getWidth]
set metal3_pad [expr {int(ceil([$metal3 getArea] / double($metal3_height) / 2 / 10.0)) * 10 + 10}]
set metal5 [$tech findLayer Metal5]
set topmetal1 [$tech findLayer TopMetal1]

# mouth straps, clear of the partitions and the VSS stubs
set vdd_topmetal2 {}
foreach box [net_boxes $vdd TopMetal2] {
    lassign $box x1 y1 x2 y2
    if {$y2 - $y1 >= [ord::microns_to_dbu $topmetal2_width]} {
        lappend vdd_topmetal2 $box
    }
}
set below {}
set above {}
foreach box $vdd_topmetal2 {
    lassign $box x1 y1 x2 y2
    if {$y2 <= $channel_bottom && ($below eq {} || $y1 > [lindex $below 1])} { set below $box }
    if {$y1 >= $channel_top && ($above eq {} || $y1 < [lindex $above 1])} { set above $box }
}
set y1 [lindex $below 1]
set y2 [lindex $above 3]
set site [ord::microns_to_dbu 0.48]
set mouths {}
foreach {side start step} [list west [expr {$column_west + $space}] $site east [expr {$column_east - $space - $width}] [expr {-$site}]] {
    set x $start
    while {![clear_of $vss_topmetal1 $x $y1 [expr {$x + $width}] $y2 $space]} {
        incr x $step
    }
    odb::dbSBox_create $swire $topmetal1 $x $y1 [expr {$x + $width}] $y2 STRIPE
    set middle [expr {$x + $half}]
    foreach box [list $below $above] {
        odb::dbSBox_create $swire $topvia2 $middle [expr {([lindex $box 1] + [lindex $box 3]) / 2}] STRIPE
    }
    foreach box [net_boxes $vdd Metal5] {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 < $x && $bx2 > $x + $width && $by1 >= $y1 && $by2 <= $y2 && \
                $by2 - $by1 == [ord::microns_to_dbu $rules_strap_max_width]} {
            odb::dbSBox_create $swire $topvia1 $middle [expr {($by1 + $by2) / 2}] STRIPE
        }
    }
    dict set mouths $side [list $x [expr {$x + $width}]]
}

# channel straps and the stitches in the regions
set core_west [$core xMin]
set core_east [$core xMax]
set stitch_pitch [ord::microns_to_dbu $pin_end_stitch_pitch]
set stitches 0
foreach side {west east} {
    set region_width [ord::microns_to_dbu [dict get $pin_end_width $side]]
    lassign [dict get $mouths $side] mouth_west mouth_east
    if {$side eq "west"} {
        odb::dbSBox_create $swire $topmetal1 $core_west $strap_bottom $mouth_east $strap_top STRIPE
        set outer $core_west
        set direction 1
    } else {
        odb::dbSBox_create $swire $topmetal1 $mouth_west $strap_bottom $core_east $strap_top STRIPE
        set outer $core_east
        set direction -1
    }
    set reach [expr {$outer + $direction * $region_width}]
    set placed {}
    for {set offset [expr {$stitch_pitch / 2}]} {$offset < $region_width} {incr offset $stitch_pitch} {
        set x [expr {($outer + $direction * $offset) / $site * $site}]
        while {![clear_of $vss_topmetal1 [expr {$x - $half}] $slot_bottom [expr {$x + $half}] $strap_bottom $space] || \
                ![clear_of [concat $vss_metal4 $vdd_metal4] [expr {$x - $half}] $rail_bottom [expr {$x + $half}] $rail_top $space]} {
            incr x [expr {$direction * $site}]
        }
        if {$direction * ($x - $reach) > 0} continue
        odb::dbSBox_create $swire $metal4 [expr {$x - [ord::microns_to_dbu $metal4_width] / 2}] $rail_bottom \
            [expr {$x + [ord::microns_to_dbu $metal4_width] / 2}] $rail_top STRIPE
        foreach rail $rails {
            foreach via $rail_vias {
                odb::dbSBox_create $swire $via $x $rail STRIPE
            }
            odb::dbSBox_create $swire $metal3 [expr {$x - $metal3_pad}] [expr {$rail - $metal3_height / 2}] \
                [expr {$x + $metal3_pad}] [expr {$rail + $metal3_height / 2}] DRCFILL
        }
        odb::dbSBox_create $swire $metal4_via $x $slot_middle STRIPE
        odb::dbSBox_create $swire $topvia1 $x $slot_middle STRIPE
        odb::dbSBox_create $swire $topmetal1 [expr {$x - $half}] $slot_bottom [expr {$x + $half}] $strap_bottom STRIPE
        lappend placed $x
        incr stitches
    }

    # The Metal5 strap runs on across the region under the stitches, in its own slot, which the
    # channel pins leave free.
    set xs [lsort -integer $placed]
    if {$side eq "west"} {
        odb::dbSBox_create $swire $metal5 [expr {[lindex $xs 0] - $half}] $slot_bottom $strap_west $slot_top STRIPE
    } else {
        odb::dbSBox_create $swire $metal5 $strap_east $slot_bottom [expr {[lindex $xs end] + $half}] $slot_top STRIPE
    }
    puts "pin-end region $side: TopMetal1 strap [ord::dbu_to_microns $strap_bottom] to [ord::dbu_to_microns $strap_top], mouth strap at [ord::dbu_to_microns $mouth_west], stitches at [lmap x $xs {ord::dbu_to_microns $x}]"
}

# Reserved tracks of the chip go in once the grid stands, because the grid builder drops a
# strap that comes near an obstruction.
source $build/reserved.tcl

write_db $build/2_3_power_grid.odb
