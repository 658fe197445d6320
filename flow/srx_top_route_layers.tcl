# Routing capacity for the global router. Metal2 and Metal3 lose tracks to pin access where
# cells stand, so they are derated by the cell density of the logic around them. The strips and
# the gap beside the residual rows, their mouths and the channels between the partitions hold
# no logic and carry straight wires, and the channels keep their full Metal3 and Metal5
# capacity, since their pins take every free track there. A region's cut applies on top of the
# layer's, and a gcell that two regions share takes the cuts of both.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]
set column_west [expr {$edge_x + $partition_width}]
set column_east [expr {$column_west + $column_width}]

set_global_routing_layer_adjustment Metal2 $layer_margin
set_global_routing_layer_adjustment Metal3 0
set_global_routing_layer_adjustment Metal4 $layer_margin
set_global_routing_layer_adjustment Metal5 0
set_global_routing_layer_adjustment TopMetal1 0

# Metal3 and Metal5 keep the same margin in the column, but for the channels' mouths, where the
# channels' wires fan out into the hub
set channel_south [expr {$edge_y + $partition_height}]
set channel_north [expr {$channel_south + $channel}]
set mouth_south [expr {$channel_south - $mouth_reach}]
set mouth_north [expr {$channel_north + $mouth_reach}]
set mouth_west [expr {$column_west + $mouth_reach}]
set mouth_east [expr {$column_east - $mouth_reach}]
foreach box [list [list $column_west $core_south $column_east $mouth_south] [list $mouth_west $mouth_south $mouth_east $mouth_north] \
        [list $column_west $mouth_north $column_east $core_north]] {
    foreach layer {Metal3 Metal5} {
        set_global_routing_region_adjustment $box -layer $layer -adjustment $layer_margin
    }
}

# residual rows, each with the x extents of its two macros
set residual_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x48_c2_bm_bist"} continue
    set box [$inst getBBox]
    dict lappend residual_rows [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
}
if {[dict size $residual_rows] != 4} {
    error "expected 4 residual rows, found [dict size $residual_rows]"
}
set rows [lsort -real -index 0 [dict keys $residual_rows]]

# The macros' spans in the mouths are taken to the gcells (15 Metal2 pitches) that they fill, so
# that the gcell at a macro's edge counts as part of the passage beside it.
set gcell 7.20
set macro_spans {}
foreach {west east} [lsort -real [dict get $residual_rows [lindex $rows 0]]] {
    lappend macro_spans [expr {ceil($west / $gcell) * $gcell}] [expr {floor($east / $gcell) * $gcell}]
}

# In a mouth only the logic under the macros' pin edges is derated.
proc derate_logic {box adjustment} {
    foreach layer {Metal2 Metal3} {
        set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
    }
}

proc derate_band {south north adjustment mouth_below mouth_above} {
    global column_west column_east mouth_reach macro_spans
    set low [expr {$mouth_below ? $south + $mouth_reach : $south}]
    set high [expr {$mouth_above ? $north - $mouth_reach : $north}]
    derate_logic [list $column_west $low $column_east $high] $adjustment
    foreach {edge inside} [list $mouth_below $south $mouth_above $high] {
        if {!$edge} continue
        foreach {west east} $macro_spans {
            derate_logic [list $west $inside $east [expr {$inside + $mouth_reach}]] $adjustment
        }
    }
}

# Bands of logic between the residual rows. The hub band holds most of the logic, at about
# 45% of its area after placement, and the channels between the macro rows under 20%. The
# macros' halos hold no cells and are left out.
set edges [list [list $core_south 0]]
foreach row $rows {
    lassign $row bottom top
    lappend edges [list [expr {$bottom - $macro_halo_y}] 1] [list [expr {$top + $macro_halo_y}] 1]
}
lappend edges [list $core_north 0]
set index 0
foreach {lower upper} $edges {
    lassign $lower south below
    lassign $upper north above
    if {$index == 2} {
        # hub band: the channels' mouths at its ends hold no logic either
        derate_band $south $mouth_south $hub_derate $below 0
        derate_band $mouth_north $north $hub_derate 0 $above
        derate_logic [list $mouth_west $mouth_south $mouth_east $mouth_north] $hub_derate
    } else {
        derate_band $south $north $channel_derate $below $above
    }
    incr index
}
