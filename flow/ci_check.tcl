set input 3_2_scan_stitch
source flow/setup.tcl
set mode $::env(MODE)
set failures {}

# constraints: every object that the constraints name is found
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::unchecked_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc [set sdc_$mode]
foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
}
foreach query $unmatched {
    lappend failures "constraint matches nothing: $query"
}

# Every endpoint timed. Only the spare flip-flops may have no clock, since their clock pins are
# held by a tie cell of their group.
with_output_to_variable setup_report {
    set clean [check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints -loops -generated_clocks]
}
if {!$clean} {
    lappend failures "timing setup: [string trim $setup_report]"
}
with_output_to_variable clock_report { check_setup -verbose -no_clock }
set spares_unclocked 0
foreach line [split $clock_report \n] {
    if {![regexp {^\s+(\S+)/(\S+)$} $line -> name pin]} continue
    set inst [[ord::get_db_block] findInst $name]
    set driver ""
    if {$inst ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
        set driver [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
    }
    if {[string match spare_* $name] && $driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
        incr spares_unclocked
    } else {
        lappend failures "register pin $name/$pin has no clock"
    }
}
puts "spare flip-flops with a tied clock: $spares_unclocked"

# macros fixed inside the core, on the grid, apart, in an allowed orientation
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[[$inst getMaster] getName] in $macro_masters && [$inst getOrient] ni {R0 MX}} {
        lappend failures "macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name reaches outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach {other area} $boxes {
        if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps $other"
        }
    }
    lappend boxes $name $box
}

# supplies: every supply pin on its net, and the grid reaching every cell once the rows are legal
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower $kind] net"
        }
    }
}
detailed_placement
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net: $message"
    }
}

set report [open $build/ci_$mode.txt w]
puts $report "mode $mode: [llength $failures] failures"
foreach failure $failures {
    puts $report $failure
}
close $report
if {[llength $failures]} {
    error "[llength $failures] checks failed in mode $mode, listed in $build/ci_$mode.txt"
}
