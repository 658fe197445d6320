set input 6_final
source flow/setup.tcl
if {$level eq "srx_top"} {
    source flow/srx_top_clock_nets.tcl
} else {
    source flow/clock_nets.tcl
}
set ::clock_tree_built 1
read_sdc $sdc_func
set block [ord::get_db_block]
set report_file $::env(TRIAL_REPORT)

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc centre {iterm} {
    lassign [$iterm getAvgXY] found x y
    list $x $y
}

# spare flops and leaf nets
set spares {}
set file [open $build/spare_cells.txt]
gets $file
while {[gets $file line] >= 0} {
    set inst [$block findInst [lindex [split $line \t] 1]]
    if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
        lappend spares $inst
    }
}
close $file
lassign [clock_nets $clock_port] trunk leaves
if {![llength $spares] || ![llength $leaves]} {
    error "[llength $spares] spare flops and [llength $leaves] leaf nets in $build/6_final.odb"
}

# The spare flop farthest from its nearest leaf pin is the hardest case for the metal-only change.
set leaf_pins {}
foreach net $leaves {
    foreach iterm [$net getITerms] {
        lappend leaf_pins [list [centre $iterm] $net]
    }
}
set worst -1
foreach spare $spares {
    set clock [centre [$spare findITerm CLK]]
    set nearest {}
    foreach item $leaf_pins {
        set span [distance $clock [lindex $item 0]]
        if {$nearest eq "" || $span < [lindex $nearest 0]} {
            set nearest [list $span [lindex $item 1]]
        }
    }
    if {[lindex $nearest 0] > $worst} {
        set worst [lindex $nearest 0]
        set chosen $spare
        set leaf [lindex $nearest 1]
    }
}
set leaf_name [$leaf getName]
set spare_name [$chosen getName]
set driver [$leaf getFirstOutput]
set driver_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"

proc leaf_load {leaf_name driver_pin} {
    set sinks [get_pins -of_objects [get_nets $leaf_name] -filter "direction == input"]
    set arrivals {}
    set slews {}
    foreach pin $sinks {
        lappend arrivals [get_property $pin arrival_max_rise]
        lappend slews [get_property $pin slew_max]
    }
    with_output_to_variable text { report_net -digits 4 $leaf_name }
    set capacitance NaN
    regexp {Total capacitance:?\s+([0-9.]+)} $text -> capacitance
    dict create fanout [llength $sinks] capacitance $capacitance \
        slew [tcl::mathfunc::max {*}$slews] earliest [tcl::mathfunc::min {*}$arrivals] \
        latest [tcl::mathfunc::max {*}$arrivals] text $text
}

proc register_window {} {
    global macro_masters clock_port
    set late {}
    foreach pin [all_registers -clock [get_clocks $clock_port] -clock_pins -edge_triggered] {
        set master [get_property [get_property $pin instance] ref_name]
        if {$master in $macro_masters || [info exists ::block_master] && $master eq $::block_master} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend late $arrival
        }
    }
    list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [llength $late]
}

# unchanged layout
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
set before [leaf_load $leaf_name $driver_pin]
set window_before [register_window]

# clock pin moved from its tie to the leaf, and both nets routed again; the database is never written
set pin [$chosen findITerm CLK]
set tie [$pin getNet]
global_route -start_incremental
$pin disconnect
$pin connect $leaf
foreach net [list $tie $leaf] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
with_output_to_variable routed { detailed_route -or_seed $route_seed }
extract_parasitics -for_timing -ext_model_file $rcx_rules
set after [leaf_load $leaf_name $driver_pin]
set window_after [register_window]
set spare_arrival [get_property [get_pins $spare_name/CLK] arrival_max_rise]

# report
set file [open $report_file w]
puts $file "level $level, layout $build/6_final.odb, slow corner, extracted wires"
puts $file [format "spare flop %s, %.1f um from the nearest pin of leaf %s (driver %s)" $spare_name [expr {$worst / double([ord::microns_to_dbu 1.0])}] $leaf_name $driver_pin]
puts $file [format "%-34s %12s %12s %12s" "" unchanged trial change]
foreach {label key scale} {"leaf fanout" fanout 1 "leaf capacitance (fF)" capacitance 1000 "worst slew at the leaf (ns)" slew 1 \
        "earliest leaf sink (ns)" earliest 1 "latest leaf sink (ns)" latest 1} {
    set old [expr {[dict get $before $key] * $scale}]
    set new [expr {[dict get $after $key] * $scale}]
    puts $file [format "%-34s %12.4f %12.4f %12.4f" $label $old $new [expr {$new - $old}]]
}
puts $file [format "%-34s %12s %12.4f" "spare flop clock arrival (ns)" - $spare_arrival]
lassign $window_before low high count
lassign $window_after low_after high_after count_after
puts $file [format "%-34s %12.4f %12.4f %12.4f" "register window, earliest (ns)" $low $low_after [expr {$low_after - $low}]]
puts $file [format "%-34s %12.4f %12.4f %12.4f" "register window, latest (ns)" $high $high_after [expr {$high_after - $high}]]
puts $file [format "%-34s %12.4f %12.4f %12.4f" "register window, skew (ns)" [expr {$high - $low}] [expr {$high_after - $low_after}] [expr {($high_after - $low_after) - ($high - $low)}]]
puts $file [format "%-34s %12d %12d" "register clock pins timed" $count $count_after]
puts $file ""
puts $file "leaf net before the trial"
puts $file [dict get $before text]
puts $file "leaf net in the trial"
puts $file [dict get $after text]
puts $file "router in the trial"
puts $file [join [lsearch -all -inline -regexp [split $routed \n] {[Vv]iolations|[Ww]ire length =}] \n]
close $file
puts "spare clock trial written to $report_file"
