source flow/setup.tcl
read_sdc $sdc_func

set block [ord::get_db_block]

proc on_grid {value step} {
    expr {abs($value / $step - round($value / $step)) < 1e-6}
}

proc snap {value step direction} {
    expr {[tcl::mathfunc::$direction [expr {$value / $step - 1e-9 * ($direction eq "ceil" ? 1 : -1)}]] * $step}
}

proc size_of {master} {
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Outline. The core reaches beyond the partitions in y, which gives the column room for its
# macro rows. Its rows start on a multiple of the row height from the die's origin.
set row_height 3.78
set die_width [expr {2 * ($edge_x + $partition_width) + $column_width}]
set die_height [expr {2 * ($edge_y + $partition_height) + $channel}]
set core_south [snap $core_margin_y $row_height ceil]
set core_north [snap [expr {$die_height - $core_margin_y}] $row_height floor]
set core [list $edge_x $core_south [expr {$die_width - $edge_x}] $core_north]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site CoreSite
puts [format "die %.2f x %.2f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]

# tracks on the cells' grid, 0.48 um across and 0.42 um along the rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
# TopMetal1 wires need 1.64 um width and spacing, so its tracks lie at 3.28 um and not at the
# technology LEF's 2.28 um, where neighbours would break the spacing
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2

# Partitions in the four quadrants. Their x must be a multiple of the site and their y of the
# reserved-track period, so that the partitions' reserved tracks fall on the top's.
set west_x $edge_x
set east_x [expr {$die_width - $edge_x - $partition_width}]
set south_y $edge_y
set north_y [expr {$edge_y + $partition_height + $channel}]
set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_master} continue
    set name [$inst getName]
    if {![dict exists $partitions $name]} {
        error "partition instance $name has no quadrant in the settings"
    }
    lassign [size_of [$inst getMaster]] width height
    if {abs($width - $partition_width) > 1e-3 || abs($height - $partition_height) > 1e-3} {
        error "$block_master is $width x $height um, the settings $partition_width x $partition_height um"
    }
    lassign [dict get $partitions $name] side half orientation
    set x [set ${side}_x]
    set y [set ${half}_y]
    if {![on_grid $x 0.48] || ![on_grid $y $rules_reserved_period]} {
        error "partition $name at ($x, $y) is off the site or reserved-track grid"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "partition %s %s %s at (%.2f, %.2f)" $name $side $half $x $y]
    lappend found $name
}
if {[lsort $found] ne [lsort [dict keys $partitions]]} {
    error "partitions found: $found; the settings name [dict keys $partitions]"
}

# Macro rows. Names in dictionary order follow the BIST numbering, which counts raw macros by
# bank and half and residual macros by bank, pair and half. Bank 0 lies north of the hub and
# bank 1 south. The residual pairs are nearest the hub, two macros side by side, and the raw
# halves lie beyond them, one to a row.
set raw {}
set residual {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_1P_256x64_c2_bm_bist { lappend raw [$inst getName] }
        RM_IHPSG13_1P_256x48_c2_bm_bist { lappend residual [$inst getName] }
    }
}
if {[llength $raw] != 4 || [llength $residual] != 8} {
    error "expected 4 raw and 8 residual macros, found [llength $raw] and [llength $residual]"
}
set raw [lsort -dictionary $raw]
set residual [lsort -dictionary $residual]

set middle [expr {$die_height / 2}]
set center [expr {$die_width / 2}]
set column_west [expr {$edge_x + $partition_width}]
set column_east [expr {$column_west + $column_width}]
lassign [size_of [[$block findInst [lindex $residual 0]] getMaster]] residual_width macro_height
lassign [size_of [[$block findInst [lindex $raw 0]] getMaster]] raw_width

set residual_west [snap [expr {$center - $residual_gap / 2 - $residual_width}] 0.48 floor]
set residual_east [snap [expr {$center + $residual_gap / 2}] 0.48 ceil]
set raw_x [expr {round(($center - $raw_width / 2) / 0.48) * 0.48}]
set raw_place [dict create \
    centre $raw_x \
    west [snap [expr {$column_west + $macro_halo_x}] 0.48 ceil] \
    east [snap [expr {$column_east - $macro_halo_x - $raw_width}] 0.48 floor]]
set north_first [snap [expr {$middle + $hub_clearance}] $row_height ceil]
set south_first [snap [expr {$middle - $hub_clearance - $macro_height}] $row_height floor]
set offsets [list 0 $residual_row_pitch [expr {$residual_row_pitch + $raw_row_pitch}] [expr {$residual_row_pitch + 2 * $raw_row_pitch}]]
set offsets [lmap rows $offsets { expr {$rows * $row_height} }]

set placements {}
foreach {bank side} {0 north 1 south} {
    for {set row 0} {$row < 4} {incr row} {
        if {$side eq "north"} {
            set y [expr {$north_first + [lindex $offsets $row]}]
            set orientation R0
        } else {
            set y [expr {$south_first - [lindex $offsets $row]}]
            set orientation MX
        }
        if {$row < 2} {
            set west [lindex $residual [expr {4 * $bank + 2 * $row}]]
            set east [lindex $residual [expr {4 * $bank + 2 * $row + 1}]]
            lappend placements $west $residual_west $y $orientation "residual bank $bank pair $row west"
            lappend placements $east $residual_east $y $orientation "residual bank $bank pair $row east"
        } else {
            set half [expr {$row - 2}]
            set name [lindex $raw [expr {2 * $bank + $half}]]
            set x [dict get $raw_place [lindex [dict get $raw_alignment $bank] $half]]
            lappend placements $name $x $y $orientation "raw bank $bank half $half"
        }
    }
}
foreach {name x y orientation role} $placements {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "macro %-60s %-28s (%.2f, %.2f) %s" $name $role $x $y $orientation]
}
set outer_north [expr {$north_first + [lindex $offsets end] + $macro_height}]
set outer_south [expr {$south_first - [lindex $offsets end]}]
if {$outer_north > $core_north || $outer_south < $core_south} {
    error "macro rows reach beyond the core (north $outer_north, south $outer_south)"
}

# The pass ports must face the hub band, so the partition's pins and the hub clearance
# have to agree. Other partition pins beside a macro row add to its crossing count.
set hub_south [expr {$south_first + $macro_height + $macro_halo_y}]
set hub_north [expr {$north_first - $macro_halo_y}]
set beside {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_master} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        lassign [$iterm getAvgXY] located x y
        set y [ord::dbu_to_microns $y]
        if {$located && ($y < $hub_south || $y > $hub_north)} {
            dict lappend beside [regsub {_.*} $pin {}] "[$inst getName]/$pin"
        }
    }
}
dict for {group pins} $beside {
    puts "partition pins of group $group outside the hub band: [llength $pins]"
}
if {[dict exists $beside pass]} {
    error "pass pins outside the hub band, [format {%.2f to %.2f um} $hub_south $hub_north]: [lrange [dict get $beside pass] 0 3]"
}

cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Beside and between the residual macros the column keeps its Metal2 and Metal4 tracks for the
# wires that cross the rows, and their mouths, where the wires fan out into the logic above and
# below, are kept as empty. The placer does not keep logic out of a soft blockage, so these
# blockages cap the density instead.
foreach {name x y orientation role} $placements {
    if {![string match residual* $role]} continue
    set bottom [expr {$y - $mouth_reach}]
    set top [expr {$y + $macro_height + $mouth_reach}]
    if {[string match *west $role]} {
        create_blockage -region [list $column_west $bottom $x $top] -max_density $wiring_density
        create_blockage -region [list [expr {$x + $residual_width}] $bottom $residual_east $top] -max_density $wiring_density
    } else {
        create_blockage -region [list [expr {$x + $residual_width}] $bottom $column_east $top] -max_density $wiring_density
    }
}

# The channels between partitions hold wires only. Their ports' buffers and registers stand in
# the column, beyond the channels' mouths.
set channel_south [expr {$edge_y + $partition_height}]
set channel_north [expr {$channel_south + $channel}]
foreach {west east} [list $edge_x $column_west $column_east [expr {$die_width - $edge_x}]] {
    create_blockage -region [list $west $channel_south $east $channel_north]
}

# The wires of a channel fan out into the column at its mouth, which is kept as empty.
set mouth_south [expr {$channel_south - $mouth_reach}]
set mouth_north [expr {$channel_north + $mouth_reach}]
foreach {west east} [list $column_west [expr {$column_west + $mouth_reach}] [expr {$column_east - $mouth_reach}] $column_east] {
    create_blockage -region [list $west $mouth_south $east $mouth_north] -max_density $wiring_density
}

# the core's strips north and south of the partitions, where there are any, hold nothing
set strip_north [expr {$die_height - $edge_y}]
foreach {west east} [list $edge_x $column_west $column_east [expr {$die_width - $edge_x}]] {
    if {$edge_y > $core_south + 1e-6} {
        create_blockage -region [list $west $core_south $east $edge_y]
    }
    if {$core_north > $strip_north + 1e-6} {
        create_blockage -region [list $west $strip_north $east $core_north]
    }
}

# Pins are release 1.3's, the chip's floorplan having been built around them.
source flow/frozen_pins.tcl
place_frozen_pins $frozen_interface

write_db $build/2_1_floorplan.odb
