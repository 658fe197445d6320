# The nets that get a tree of their own, each with the stem of its cells' names: the listed ports'
# nets (below the port's own buffer where it has one), the clock gates' test enable where logic
# drives it, and, where the level has a reset synchronizer, the released reset behind its scan
# mode multiplexer.
proc tree_nets {} {
    global tree_ports
    set block [ord::get_db_block]
    set nets {}
    foreach port $tree_ports {
        set net [[$block findBTerm $port] getNet]
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        set buffer [[lindex $loads 0] getInst]
        if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$buffer getMaster] getName]] && ![string match *_tree_* [$buffer getName]]} {
            set net [[$buffer findITerm X] getNet]
        }
        lappend nets ${port}_tree $net
    }
    set enables {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
        dict set enables [$net getName] $net
    }
    foreach net [dict values $enables] {
        lappend nets test_enable_tree_[llength [dict keys [dict filter $nets key test_enable_tree_*]]] $net
    }
    if {[info exists ::reset_synchronizer_output]} {
        lappend nets core_rst_sync_n_tree [released_reset]
    }
    return $nets
}

# The synchronizer's last stage feeds its scan data pin and the multiplexer that drives the
# released reset.
proc released_reset {} {
    global reset_synchronizer_output
    set block [ord::get_db_block]
    set flops [lmap inst [$block getInsts] {
        if {![string match $reset_synchronizer_output [string map {\\ {}} [$inst getName]]]} continue
        set inst
    }]
    if {[llength $flops] != 1} {
        error "[llength $flops] cells match the reset synchronizer's output $reset_synchronizer_output"
    }
    set readers [lmap iterm [[[[lindex $flops 0] findITerm Q] getNet] getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
        $iterm getInst
    }]
    if {[llength $readers] != 1} {
        error "the reset synchronizer's output feeds [llength $readers] cells, expected its multiplexer"
    }
    set output [lmap iterm [[lindex $readers 0] getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    return [[lindex $output 0] getNet]
}

# A load's pin moves to another net. The clock tree stage keeps its clock gates from repair, and
# their test enables are loads of these trees, so a kept cell is released for the move alone.
proc tree_reconnect {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}

proc tree_pin_capacitance {iterm} {
    global tree_pin_caps
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![info exists tree_pin_caps($key)]} {
        set port [lindex [get_lib_pins $key] 0]
        set tree_pin_caps($key) [expr {$port eq "" ? 0.0 : [get_property $port capacitance]}]
    }
    return $tree_pin_caps($key)
}

# Load of a group of {object x y capacitance} items in pF: their pins and a wire estimate, the
# larger of the bounding box's half perimeter and the usual estimate for pins spread over it.
proc tree_load {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    set height [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set wire [expr {max($width + $height, 0.7 * sqrt([llength $items] * $width * $height))}]
    set pins [tcl::mathop::+ 0.0 {*}[lmap item $items { lindex $item 3 }]]
    list [expr {$pins + $wire * $::tree_wire_capacitance}] [expr {$width + $height}]
}

# Splits a group along its longer side until each part fits one driver. A group of more loads
# than a driver takes is cut after a whole number of full drivers' loads, so that few drivers
# are left part empty.
proc tree_clusters {items span} {
    global tree_fanout tree_masters tree_blocked
    lassign [tree_load $items] load extent
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set crossed 0
    foreach box $tree_blocked {
        lassign $box x1 y1 x2 y2
        if {[tcl::mathfunc::min {*}$xs] < $x2 && [tcl::mathfunc::max {*}$xs] > $x1 && [tcl::mathfunc::min {*}$ys] < $y2 && [tcl::mathfunc::max {*}$ys] > $y1} {
            set crossed 1
            break
        }
    }
    if {[llength $items] <= $tree_fanout && $extent <= $span && $load <= [lindex $tree_masters end] && !$crossed} {
        return [list $items]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set count [llength $sorted]
    set half [expr {$count > $tree_fanout ? $tree_fanout * int(ceil($count / (2.0 * $tree_fanout))) : $count / 2}]
    concat [tree_clusters [lrange $sorted 0 $half-1] $span] [tree_clusters [lrange $sorted $half end] $span]
}

# A buffer tree on the placed loads of a net, built from the leaves up. Each cluster of loads
# gets one driver at its centre, the smallest that drives its load, and the drivers are clustered
# in turn until one is left, which the net's own driver feeds. The tree's cells and nets are kept
# from repair, so that no buffer is strung onto them later.
proc build_signal_tree {net prefix {early {}}} {
    global tree_masters tree_leaf_span tree_span
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set site [ord::microns_to_dbu 0.48]
    set row [ord::microns_to_dbu 3.78]
    $net setDoNotTouch 0

    # A load whose cell drives another tree stays on the net beside the root, so that the other
    # tree starts no deeper than this one.
    set items [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set drives 0
        foreach other [[$iterm getInst] getITerms] {
            if {[$other isOutputSignal] && [$other getNet] in $early} {
                set drives 1
            }
        }
        if {$drives} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        list $iterm $x $y [tree_pin_capacitance $iterm]
    }]

    # The root stands at the net's driver or pin, so that the net's own wire stays short.
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm ne ""} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set anchor [list {} [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 0.0]
    } else {
        set source [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
        lassign [$source getAvgXY] found x y
        set anchor [list {} $x $y 0.0]
    }

    # A group of loads must not reach across an SRAM, whose rows leave narrow channels for the
    # wires that cross them. The few nets of the upper levels may.
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::macro_masters} continue
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set level 0
    set cells {}
    set span $tree_leaf_span
    while 1 {
        # An upper level whose drivers lie farther apart than the span takes a wider one.
        set ::tree_blocked [expr {$level ? {} : $macros}]
        set clusters [tree_clusters $items $span]
        while {$level && [llength $clusters] == [llength $items]} {
            set span [expr {2 * $span}]
            if {$span > 1e5} {
                error "[$net getName]: [llength $items] drivers at level $level that no span joins"
            }
            set clusters [tree_clusters $items $span]
        }
        set drivers {}
        foreach cluster $clusters {
            set root [expr {[llength $clusters] == 1}]
            lassign [tree_load [expr {$root ? [concat $cluster [list $anchor]] : $cluster}]] load
            set master [lindex $tree_masters end-1]
            foreach {candidate limit} $tree_masters {
                if {$load <= $limit} {
                    set master $candidate
                    break
                }
            }
            set name ${prefix}_${level}_[llength $drivers]
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            set output [odb::dbNet_create $block ${name}_net]
            set x [expr {round([tcl::mathop::+ {*}[lmap item $cluster { lindex $item 1 }]] / double([llength $cluster]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $cluster { lindex $item 2 }]] / double([llength $cluster]))}]
            if {$root} {
                set x [lindex $anchor 1]
                set y [lindex $anchor 2]
            }
            set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]) / $site * $site}]
            set y [expr {([$core yMin] + (min(max($y, [$core yMin]), [$core yMax] - $row) - [$core yMin]) / $row * $row)}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            [$inst findITerm X] connect $output
            foreach item $cluster {
                tree_reconnect [lindex $item 0] $output
            }
            lappend drivers [list [$inst findITerm A] $x $y [tree_pin_capacitance [$inst findITerm A]]]
            lappend cells $inst $output
        }
        incr level
        if {[llength $drivers] == 1} break
        set items $drivers
        set span $tree_span
    }
    [lindex $drivers 0 0] connect $net

    # A port must meet a buffer alone, so at a port the loads that stayed beside the root go
    # below it.
    if {[llength [$net getBTerms]]} {
        set root [[lindex $drivers 0 0] getInst]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
                tree_reconnect $iterm [[$root findITerm X] getNet]
            }
        }
    }

    foreach {inst output} $cells {
        $inst setDoNotTouch 1
        $output setDoNotTouch 1
    }
    $net setDoNotTouch 1
    set counts {}
    foreach {inst output} $cells {
        dict incr counts [[$inst getMaster] getName]
    }
    puts "[$net getName]: tree of $level levels, [expr {[llength $cells] / 2}] cells ([join [lmap {master count} $counts { list $master $count }] {, }])"
    return $level
}

# Every tree of the level taken out again, its loads back on the net that fed it. The clock
# tree stage moves clock gates and registers, so the trees are built anew on its placement.
proc remove_signal_trees {} {
    set block [ord::get_db_block]
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match *_tree_* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        $input setDoNotTouch 0
        $output setDoNotTouch 0
        $inst setDoNotTouch 0
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $inst} continue
            tree_reconnect $iterm $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        $input setDoNotTouch 1
        incr removed
    }
    puts "tree cells removed: $removed"
}

# every tree of the level
proc build_signal_trees {} {
    set nets [tree_nets]
    foreach {prefix net} $nets {
        build_signal_tree $net $prefix [dict values $nets]
    }
}
