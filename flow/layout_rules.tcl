# Cells of the padded masters with less than the padding site free beside them in their row,
# fill aside. Returns the count and writes each to the report.
proc check_padding {file} {
    global rules_padded_masters fill_masters
    set block [ord::get_db_block]
    set site [ord::microns_to_dbu 0.48]
    set rows {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] in $fill_masters} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {[$master getName] in $rules_padded_masters}] [$inst getName]]
    }
    set faults {}
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        foreach left [lrange $cells 0 end-1] right [lrange $cells 1 end] {
            set need [expr {([lindex $left 2] || [lindex $right 2]) ? $site : 0}]
            if {[lindex $right 0] - [lindex $left 1] < $need} {
                lappend faults "[lindex $left 3] and [lindex $right 3] at y [ord::dbu_to_microns $y]"
            }
        }
    }
    set report [open $file a]
    puts $report "padded cells with less than one free site beside them: [llength $faults]"
    foreach fault [lrange $faults 0 49] {
        puts $report "  $fault"
    }
    close $report
    llength $faults
}

# Shapes of the reserved layer, wires, vias, supplies and pins, on a reserved track or within the
# spacing that their width needs of a wire on it. Returns the count and writes each to the report.
proc check_reserved_tracks {file} {
    global rules_reserved_layer rules_reserved_offset rules_reserved_period rules_keepout_narrow rules_keepout_wide
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $rules_reserved_layer]
    set offset [ord::microns_to_dbu $rules_reserved_offset]
    set period [ord::microns_to_dbu $rules_reserved_period]
    set narrow [ord::microns_to_dbu $rules_keepout_narrow]
    set wide [ord::microns_to_dbu $rules_keepout_wide]
    set wide_from [ord::microns_to_dbu 0.39]

    # every shape as {owner low high width}
    set shapes {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    lassign [$box getViaXY] x y
                    foreach part [$via getBoxes] {
                        if {[$part getTechLayer] ne $layer} continue
                        lappend shapes [list [$net getName] [expr {$y + [$part yMin]}] [expr {$y + [$part yMax]}] [expr {min([$part xMax] - [$part xMin], [$part yMax] - [$part yMin])}]]
                    }
                } elseif {[$box getTechLayer] eq $layer} {
                    lappend shapes [list [$net getName] [$box yMin] [$box yMax] [expr {min([$box getDX], [$box getDY])}]]
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set items [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $items begin $wire
        while {[$items next $shape]} {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                lassign [$shape getViaXY] x y
                foreach part [$via getBoxes] {
                    if {[$part getTechLayer] ne $layer} continue
                    lappend shapes [list [$net getName] [expr {$y + [$part yMin]}] [expr {$y + [$part yMax]}] 0]
                }
            } elseif {[$shape getTechLayer] eq $layer} {
                lappend shapes [list [$net getName] [$shape yMin] [$shape yMax] 0]
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend shapes [list [$bterm getName] [$box yMin] [$box yMax] 0]
                }
            }
        }
    }

    # A signal wire keeps the narrow spacing, and a supply shape wider than 0.39 um the wide one.
    set faults {}
    foreach item $shapes {
        lassign $item owner low high width
        set keepout [expr {$width > $wide_from ? $wide : $narrow}]
        set track [expr {(($low - $keepout - $offset) / $period) * $period + $offset}]
        for {} {$track < $high + $keepout} {incr track $period} {
            if {$low < $track + $keepout && $high > $track - $keepout} {
                lappend faults [format "%s from y %.3f to %.3f near the track at %.3f" $owner \
                    [ord::dbu_to_microns $low] [ord::dbu_to_microns $high] [ord::dbu_to_microns $track]]
                break
            }
        }
    }
    set report [open $file a]
    puts $report "$rules_reserved_layer shapes checked: [llength $shapes]"
    puts $report "$rules_reserved_layer shapes on or within spacing of a reserved track: [llength $faults]"
    foreach fault [lrange $faults 0 49] {
        puts $report "  $fault"
    }
    close $report
    llength $faults
}

# markers in a report of the router's check
proc router_markers {file} {
    if {![file exists $file]} {
        error "the router's check wrote no report $file"
    }
    set report [open $file]
    set count [llength [regexp -all -inline -line {^\s*violation type:} [read $report]]]
    close $report
    return $count
}
