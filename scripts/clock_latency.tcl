source scripts/flat_design.tcl

# Latest arrival at every register clock pin of the clock, through both levels, with the late
# derate of the committed SDC. Macro clock pins are listed apart, since the limits name registers.
set clock [get_clocks $::env(LATENCY_CLOCK)]
set late {}
set early {}
set macro_pins 0
foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_property $pin instance]
    if {[get_property $cell ref_name] in $::env(FLAT_MACROS)} {
        incr macro_pins
        continue
    }
    lappend late [list [get_property $pin arrival_max_rise] [get_full_name $pin] [get_full_name $cell]]
    lappend early [get_property $pin arrival_min_rise]
}
if {[llength $late] == 0} {
    error "no register clock pin on $::env(LATENCY_CLOCK)"
}
set late [lsort -real -index 0 $late]
set inside 0
foreach item $late {
    if {[string match */* [lindex $item 2]]} {
        incr inside
    }
}

set report [open $::env(FLAT_OUT) w]
puts $report "corner $corner"
puts $report "netlists $::env(FLAT_NETLISTS)"
puts $report "sdc $::env(FLAT_SDC) $::env(FLAT_EXTRA_SDC)"
puts $report "parasitics $parasitics"
puts $report "register_pins [llength $late]"
puts $report "partition_pins $inside"
puts $report "macro_pins $macro_pins"
puts $report [format "latest_ns %.3f %s" {*}[lrange [lindex $late end] 0 1]]
puts $report [format "earliest_late_ns %.3f %s" {*}[lrange [lindex $late 0] 0 1]]
puts $report [format "earliest_early_ns %.3f" [tcl::mathfunc::min {*}$early]]
close $report
