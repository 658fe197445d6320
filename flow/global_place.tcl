set input 2_4_spares
source flow/setup.tcl
source flow/signal_tree.tcl
read_sdc $sdc_func

set block [ord::get_db_block]

# The reset synchronizer's flops and multiplexer stand in one row at the middle of the
# partitions' reset pins, clear of the fixed cells, and stay there.
if {[info exists reset_synchronizer_cells]} {
    set pins [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $block_master} continue
        lassign [[$inst findITerm core_rst_n] getAvgXY] found x y
        list $x $y
    }]
    set x [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 0 }]] / [llength $pins]}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / [llength $pins]}]
    set cells [lmap inst [$block getInsts] {
        if {![string match $reset_synchronizer_cells [string map {\\ {}} [$inst getName]]]} continue
        set inst
    }]
    set multiplexer [[lindex [lmap iterm [[released_reset] getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getInst]
    lappend cells $multiplexer
    set site [ord::microns_to_dbu 0.48]
    set row [ord::microns_to_dbu 3.78]
    set core [$block getCoreArea]
    set fixed [lmap inst [$block getInsts] { if {[$inst isFixed]} { $inst getBBox } else continue }]
    for {set step 0} {$step < 40} {incr step} {
        set row_y [expr {[$core yMin] + ($y - [$core yMin]) / $row * $row + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $row}]
        set widths [tcl::mathop::+ {*}[lmap inst $cells { expr {[[$inst getMaster] getWidth] + 4 * $site} }]]
        set left [expr {($x - $widths / 2) / $site * $site}]
        set clear 1
        foreach box $fixed {
            if {[$box xMax] > $left && [$box xMin] < $left + $widths && [$box yMax] > $row_y && [$box yMin] < $row_y + $row} {
                set clear 0
                break
            }
        }
        if {$clear} break
    }
    if {!$clear} {
        error "no free row for the reset synchronizer near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    }
    set orient [lindex [lmap placement_row [$block getRows] { if {[[$placement_row getBBox] yMin] == $row_y} { $placement_row getOrient } else continue }] 0]
    set next [expr {$left + 2 * $site}]
    foreach inst $cells {
        $inst setOrient $orient
        $inst setLocation $next $row_y
        $inst setPlacementStatus FIRM
        set next [expr {$next + [[$inst getMaster] getWidth] + 4 * $site}]
        puts "[$inst getName] at [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns $row_y]"
    }
}

# The scan enable and reset nets wait for their own trees after placement, so placement must
# not buffer them.
foreach {prefix net} [tree_nets] {
    $net setDoNotTouch 1
}

# Without their trees these nets drive thousands of pins each, and the reset's recovery paths
# would then hold the placer's timing weights at about -56 ns, away from the real paths. Their
# paths are left out of the placer's timing here alone, and are timed once the trees stand.
foreach {prefix net} [tree_nets] {
    set_false_path -through [get_nets [$net getName]]
}

global_placement -timing_driven -density $place_density

write_db $build/3_1_global_place.odb
