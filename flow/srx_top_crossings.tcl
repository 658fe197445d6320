set input 3_3_detail_place
source flow/setup.tcl

# macro rows of the column, by y extent
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $block_master} continue
    set box [$inst getBBox]
    dict lappend rows [list [$box yMin] [$box yMax]] $inst
}
if {[dict size $rows] != 8} {
    error "expected 8 macro rows in the column, found [dict size $rows]"
}

set column_west [ord::microns_to_dbu [expr {$edge_x + $partition_width}]]
set column_east [ord::microns_to_dbu [expr {$edge_x + $partition_width + $column_width}]]
set column [expr {$column_east - $column_west}]
set metal2 [ord::microns_to_dbu 0.48]
set topmetal1 [ord::microns_to_dbu 3.28]

# y extent of every signal net, from its pins and ports
set spans {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set low {}
    set high {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            set box [[$iterm getInst] getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend low $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend low [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $low] < 2} continue
    lappend spans [list [$net getName] [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$low]]
}

# A net with pins on both sides of a row must cross it, beside its macros on Metal2 and
# Metal4 or over them on TopMetal1.
set report [open $build/crossings.txt w]
puts $report [format "%-10s %-10s %8s %10s %8s %8s %8s %6s" y_low y_high macros free_um crossing m2_m4 tm1 share]
foreach key [lsort -index 0 -integer [dict keys $rows]] {
    lassign $key low high
    set macros [dict get $rows $key]
    set used 0
    foreach inst $macros {
        set box [$inst getBBox]
        incr used [expr {[$box xMax] - [$box xMin]}]
    }
    set free [expr {$column - $used}]
    set count 0
    foreach span $spans {
        if {[lindex $span 1] < $low && [lindex $span 2] > $high} {
            incr count
        }
    }
    set lower [expr {2 * ($free / $metal2)}]
    set upper [expr {$column / $topmetal1}]
    puts $report [format "%-10.2f %-10.2f %8d %10.2f %8d %8d %8d %5.0f%%" [ord::dbu_to_microns $low] [ord::dbu_to_microns $high] \
        [llength $macros] [ord::dbu_to_microns $free] $count $lower $upper [expr {100.0 * $count / ($lower + $upper)}]]
}
close $report
puts [read [open $build/crossings.txt]]
