if {$::env(RESET_SCOPE) eq "flat"} {
    source scripts/flat_design.tcl
    set netlists $::env(FLAT_NETLISTS)
    set sdc $::env(FLAT_SDC)
} else {
    source scripts/level_design.tcl
    set netlists $::env(LEVEL_NETLIST)
    set sdc $::env(LEVEL_SDC)
}

# the path's launching register clock pin, or its input port
proc startpoint {end} {
    set pins [[$end path] pins]
    foreach pin $pins {
        if {[get_property $pin is_register_clock]} {
            return [get_full_name $pin]
        }
    }
    return [get_full_name [lindex $pins end]]
}

set report [open $::env(RESET_OUT) w]
puts $report "scope $::env(RESET_SCOPE)"
puts $report "corner $corner"
puts $report "netlists $netlists"
puts $report "sdc $sdc"
puts $report "parasitics $parasitics"

# asynchronous reset pins of every register, and of partition models
set reset_pins [all_registers -async_pins]
puts $report "reset_pins [llength $reset_pins]"
set path_limit [expr {[llength $reset_pins] + 1000}]

# recovery and removal at each reset pin, the worst path to each
foreach {check delay} {recovery max removal min} {
    set ends [find_timing_paths -to $reset_pins -path_delay $delay -group_path_count $path_limit \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $ends] >= $path_limit} {
        error "$check paths reached the limit of $path_limit"
    }
    set slacks {}
    foreach end $ends {
        set pin [get_full_name [$end pin]]
        set slack [expr {[$end slack] * 1e9}]
        if {![dict exists $slacks $pin] || [dict get $slacks $pin] > $slack} {
            dict set slacks $pin $slack
        }
    }
    set negative 0
    set worst {}
    dict for {pin slack} $slacks {
        if {$slack < 0} {
            incr negative
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $pin]
        }
    }
    puts $report "${check}_timed [dict size $slacks]"
    puts $report "${check}_negative $negative"
    if {$worst ne ""} {
        puts $report [format "%s_worst %.3f %s" $check {*}$worst]
    }
    foreach pin $reset_pins {
        if {![dict exists $slacks [get_full_name $pin]]} {
            puts $report "${check}_untimed [get_full_name $pin]"
        }
    }
}

# A partition model's reset pin has setup and hold arcs in place of recovery and removal.
if {[info exists ::env(RESET_MODEL_PIN)] && $::env(RESET_MODEL_PIN) ne ""} {
    lassign [split $::env(RESET_MODEL_PIN) /] model model_pin
    set pins {}
    foreach cell [get_cells -filter "ref_name == $model" *] {
        lappend pins [get_pins [get_full_name $cell]/$model_pin]
    }
    puts $report "model_pins [llength $pins]"
    foreach {check delay} {setup max hold min} {
        foreach pin $pins {
            set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            if {[llength $ends] == 0} {
                puts $report "model_untimed $check [get_full_name $pin]"
                continue
            }
            set end [lindex $ends 0]
            puts $report [format "model_%s %.3f %s %s" $check [expr {[$end slack] * 1e9}] [get_full_name $pin] [startpoint $end]]
        }
    }
}

# worst setup and hold path of the level, of any kind
foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        error "no $check path"
    }
    set end [lindex $ends 0]
    puts $report [format "%s_worst %.3f %s %s %s" $check [expr {[$end slack] * 1e9}] [startpoint $end] \
        [get_full_name [$end pin]] [$end path_group_name]]
}
close $report

report_checks -path_delay max -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -digits 3
