# Spare cells for later metal-only changes, in groups spread over a level's standard-cell area.
# A level's settings give the group's mix as master, count and the tie of its inputs. Every input
# is tied by a tie cell of the group, each tie cell drives at most seven inputs, and outputs are
# left open. Flip-flops have their clock, data and reset tied low, so they stay in reset, take no
# clock power and join no scan chain.
set spare_tie_fanout 7

# Free stretches of every row as {y orient x1 x2 origin} in database units, without blockages,
# cells already placed and the halos that the rows were cut to. Sites count from the origin.
proc spare_free_runs {} {
    set block [ord::get_db_block]
    set taken {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set runs {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set free [list [list [$box xMin] [$box xMax]]]
        foreach rect $taken {
            lassign $rect x1 y1 x2 y2
            if {$y1 >= [$box yMax] || $y2 <= [$box yMin]} continue
            set kept {}
            foreach stretch $free {
                lassign $stretch low high
                if {$x2 <= $low || $x1 >= $high} {
                    lappend kept $stretch
                    continue
                }
                if {$x1 > $low} { lappend kept [list $low $x1] }
                if {$x2 < $high} { lappend kept [list $x2 $high] }
            }
            set free $kept
        }
        foreach stretch $free {
            lappend runs [list [$box yMin] [$row getOrient] {*}$stretch [$box xMin]]
        }
    }
    return $runs
}

# The group's cells in their order, each with its offset in its row, and the rows' widths. A
# padded master has its site free on either side, so that the rule holds beside its neighbours.
proc spare_layout {parts} {
    global spare_mix spare_tie_fanout rules_padded_masters
    set db [ord::get_db]
    set site [ord::microns_to_dbu 0.48]
    set cells {}
    set loads {low 0 high 0}
    foreach {master count tie} $spare_mix {
        set inputs [llength [lmap mterm [[$db findMaster $master] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            set mterm
        }]]
        for {set index 0} {$index < $count} {incr index} {
            lappend cells $master
            dict incr loads $tie $inputs
        }
    }
    foreach {tie master} {low sg13g2_tielo high sg13g2_tiehi} {
        set count [expr {int(ceil(double([dict get $loads $tie]) / $spare_tie_fanout))}]
        lappend cells {*}[lrepeat $count $master]
    }
    set total 0
    foreach master $cells {
        incr total [[$db findMaster $master] getWidth]
    }
    set share [expr {$total / $parts}]
    set offsets {}
    set widths {}
    set part 0
    set x 0
    foreach master $cells {
        set padded [expr {$master in $rules_padded_masters}]
        if {$x >= $share && $part < $parts - 1} {
            lappend widths $x
            set x 0
            incr part
        }
        if {$padded} { incr x $site }
        lappend offsets [list $part $x]
        incr x [[$db findMaster $master] getWidth]
        if {$padded} { incr x $site }
    }
    lappend widths $x
    list $cells $offsets $widths
}

# Places group $name in the free stretches nearest to (x, y), in as many rows as parts, returns
# its box, and takes the stretches it used out of the runs.
proc place_spare_group {name x y runs_name {parts 1}} {
    global spare_mix spare_tie_fanout
    upvar $runs_name runs
    set block [ord::get_db_block]
    set db [ord::get_db]
    set site [ord::microns_to_dbu 0.48]
    lassign [spare_layout $parts] cells offsets widths

    set starts {}
    foreach width $widths {
        set best {}
        set best_cost {}
        set index 0
        foreach run $runs {
            lassign $run row_y orient low high origin
            set low [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
            set high [expr {$origin + (($high - $origin) / $site) * $site}]
            if {$high - $low >= $width} {
                set start [expr {min(max($x - $width / 2, $low), $high - $width)}]
                set start [expr {$origin + (($start - $origin) / $site) * $site}]
                set cost [expr {abs($start + $width / 2 - $x) + abs($row_y - $y)}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best_cost $cost
                    set best [list $index $row_y $orient $start]
                }
            }
            incr index
        }
        if {$best eq ""} {
            error "no free row stretch of [ord::dbu_to_microns $width] um for spare group $name"
        }
        lassign $best index row_y orient start
        lassign [lindex $runs $index] - - low high origin
        set runs [lreplace $runs $index $index]
        if {$start > $low} { lappend runs [list $row_y $orient $low $start $origin] }
        if {$start + $width < $high} { lappend runs [list $row_y $orient [expr {$start + $width}] $high $origin] }
        lappend starts [list $start $row_y $orient]
    }

    # cells, then each input on a tie cell of its kind
    set instances {}
    set counter {}
    foreach master $cells offset $offsets {
        lassign $offset part along
        lassign [lindex $starts $part] start row_y orient
        set kind [regsub {^sg13g2_} $master {}]
        dict incr counter $kind
        set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${name}_${kind}_[expr {[dict get $counter $kind] - 1}]"]
        $inst setOrient $orient
        $inst setLocation [expr {$start + $along}] $row_y
        $inst setPlacementStatus FIRM
        lappend instances $inst
    }
    set ties {low {} high {}}
    foreach inst $instances {
        switch [[$inst getMaster] getName] {
            sg13g2_tielo { dict lappend ties low $inst }
            sg13g2_tiehi { dict lappend ties high $inst }
        }
    }
    set used {low 0 high 0}
    foreach {master count tie} $spare_mix {
        foreach inst $instances {
            if {[[$inst getMaster] getName] ne $master} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
                set driver [lindex [dict get $ties $tie] [expr {[dict get $used $tie] / $spare_tie_fanout}]]
                set output [lindex [lmap pin [$driver getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }] 0]
                if {[$output getNet] eq "NULL"} {
                    $output connect [odb::dbNet_create $block "[$driver getName]_net"]
                }
                $iterm connect [$output getNet]
                dict incr used $tie
            }
        }
    }
    set boxes [lmap inst $instances { $inst getBBox }]
    list [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
        [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
}

# whether a free stretch of the runs lies within the distance of (x, y), which a macro's point does not
proc spare_room_near {runs x y distance} {
    foreach run $runs {
        lassign $run row_y orient low high
        if {abs($row_y - $y) <= $distance && $low <= $x + $distance && $high >= $x - $distance} {
            return 1
        }
    }
    return 0
}

# Manhattan distance from a point to the nearest of the boxes
proc spare_distance {point boxes} {
    lassign $point x y
    set nearest Inf
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        set nearest [expr {min($nearest, max($bx1 - $x, 0, $x - $bx2) + max($by1 - $y, 0, $y - $by2))}]
    }
    return $nearest
}

# Groups on a checkerboard over the area, its edges included, at most the given pitch apart,
# where it has rows, and then more
# wherever a point of a row that can take logic lies farther than the reach from every group.
# Returns the boxes.
proc place_spare_groups {area pitch reach parts} {
    set block [ord::get_db_block]
    lassign [lmap value $area { ord::microns_to_dbu $value }] x1 y1 x2 y2
    set pitch [ord::microns_to_dbu $pitch]
    set reach [ord::microns_to_dbu $reach]
    set runs [spare_free_runs]
    set boxes {}
    set count 0
    set columns [expr {int(ceil(double($x2 - $x1) / $pitch)) + 1}]
    set rows [expr {int(ceil(double($y2 - $y1) / $pitch)) + 1}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            if {($row + $column) % 2} continue
            set x [expr {$x1 + $column * ($x2 - $x1) / ($columns - 1)}]
            set y [expr {$y1 + $row * ($y2 - $y1) / ($rows - 1)}]
            if {![spare_room_near $runs $x $y [ord::microns_to_dbu 40]]} continue
            lappend boxes [place_spare_group [format "g%02d" $count] $x $y runs $parts]
            incr count
        }
    }

    # points of the rows that are free of hard blockages, every 10 um along each row and at its end
    set hard {}
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] > 0} continue
        set box [$blockage getBBox]
        lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set step [ord::microns_to_dbu 10]
    set points {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y < $y1 || $y > $y2} continue
        set row_points {}
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
            lappend row_points $x
        }
        lappend row_points [$box xMax]
        foreach x $row_points {
            if {$x < $x1 || $x > $x2} continue
            set blocked 0
            foreach rect $hard {
                lassign $rect bx1 by1 bx2 by2
                if {$x >= $bx1 && $x <= $bx2 && $y >= $by1 && $y <= $by2} {
                    set blocked 1
                    break
                }
            }
            if {!$blocked} {
                lappend points [list $x $y]
            }
        }
    }
    set nearest [lmap point $points { spare_distance $point $boxes }]
    while 1 {
        set worst_distance [tcl::mathfunc::max {*}$nearest]
        if {$worst_distance <= $reach} break
        set worst [lindex $points [lsearch -exact $nearest $worst_distance]]
        set box [place_spare_group [format "g%02d" $count] {*}$worst runs $parts]
        lappend boxes $box
        incr count
        set nearest [lmap point $points distance $nearest { expr {min($distance, [spare_distance $point [list $box]])} }]
    }

    puts [format "spare groups: %d, farthest row point %.1f um from a group" $count [ord::dbu_to_microns $worst_distance]]
    return $boxes
}

# the list of spares that the hand-off carries
proc write_spare_list {path} {
    set block [ord::get_db_block]
    set lines [list [join {group instance master x y orientation} \t]]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_([^_]+)_} [$inst getName] -> group]} continue
        lassign [$inst getLocation] x y
        set orient [dict get {R0 N MX FS MY FN R180 S} [$inst getOrient]]
        lappend lines [join [list $group [$inst getName] [[$inst getMaster] getName] \
            [format %.3f [ord::dbu_to_microns $x]] [format %.3f [ord::dbu_to_microns $y]] $orient] \t]
    }
    set stream [open $path w]
    puts $stream [join [concat [lrange $lines 0 0] [lsort -dictionary [lrange $lines 1 end]]] \n]
    close $stream
    puts "spare list: [expr {[llength $lines] - 1}] cells in $path"
}
