source scripts/flat_design.tcl

# Latest arrival at every clock pin of a register or macro that the clock reaches, through both
# levels, with the late derate of the committed SDC. A macro's clock pins are found by their
# Liberty clock attribute, so both the functional and the BIST clock pin of an SRAM count.
set clock [get_clocks $::env(LATENCY_CLOCK)]
set sinks {}
set registers {}
set early {}
set macro_pins 0
foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set macro [expr {[get_property $cell ref_name] in $::env(FLAT_MACROS)}]
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
        if {[lsearch -exact [lmap item [get_property $pin clocks] { get_name $item }] $::env(LATENCY_CLOCK)] < 0} continue
        set item [list [get_property $pin arrival_max_rise] [get_full_name $pin] [get_full_name $cell]]
        lappend sinks $item
        lappend early [get_property $pin arrival_min_rise]
        if {$macro} {
            incr macro_pins
        } else {
            lappend registers $item
        }
    }
}
if {[llength $registers] == 0} {
    error "no register clock pin on $::env(LATENCY_CLOCK)"
}
set sinks [lsort -real -index 0 $sinks]
set registers [lsort -real -index 0 $registers]
set inside 0
foreach item $sinks {
    if {[string match */* [lindex $item 2]]} {
        incr inside
    }
}

set report [open $::env(FLAT_OUT) w]
puts $report "corner $corner"
puts $report "netlists $::env(FLAT_NETLISTS)"
puts $report "sdc $::env(FLAT_SDC) $::env(FLAT_EXTRA_SDC)"
puts $report "parasitics $parasitics"
puts $report "sink_pins [llength $sinks]"
puts $report "register_pins [llength $registers]"
puts $report "macro_pins $macro_pins"
puts $report "partition_pins $inside"
puts $report [format "latest_ns %.3f %s" {*}[lrange [lindex $sinks end] 0 1]]
puts $report [format "earliest_late_ns %.3f %s" {*}[lrange [lindex $sinks 0] 0 1]]
puts $report [format "register_latest_ns %.3f %s" {*}[lrange [lindex $registers end] 0 1]]
puts $report [format "register_earliest_late_ns %.3f %s" {*}[lrange [lindex $registers 0] 0 1]]
puts $report [format "earliest_early_ns %.3f" [tcl::mathfunc::min {*}$early]]
close $report
