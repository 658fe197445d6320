source scripts/flat_design.tcl

set report [open $::env(FLAT_OUT) w]
puts $report "mode $::env(MODE)"
puts $report "corner $corner"
puts $report "netlists $::env(FLAT_NETLISTS)"
puts $report "sdc $::env(FLAT_SDC) $::env(FLAT_EXTRA_SDC)"
puts $report "parasitics $parasitics"

# scan flops and clock gates by scope: the top's own cells and each partition instance
set scopes [concat top [lmap partition $partitions { get_full_name $partition }]]
proc scope_of {name} {
    set first [lindex [split $name /] 0]
    if {$first ne $name && $first in $::scopes} {
        return $first
    }
    return top
}
set kinds {flop sg13g2_sdf* gate sg13g2_slgcp*}
set enable_pins {}
foreach {kind pattern} $kinds {
    foreach scope $scopes {
        dict set enable_pins [list $kind $scope] {}
    }
    foreach cell [get_cells -hierarchical -filter "ref_name =~ $pattern" *] {
        set name [get_full_name $cell]
        dict lappend enable_pins [list $kind [scope_of $name]] $name/SCE
    }
}
set endpoint_kind {}
foreach {kind pattern} $kinds {
    foreach scope $scopes {
        set pins [dict get $enable_pins [list $kind $scope]]
        puts $report "cells $kind $scope [llength $pins]"
        foreach pin $pins {
            dict set endpoint_kind $pin [list $kind $scope]
        }
    }
}
set path_limit [expr {2 * [dict size $endpoint_kind] + 1000}]

# Drivers that the SPEF left without values, as the flat timing check lists them
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set kind ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.?$} $line match count kind]} {
        puts $report "[string map {" " _} $kind]_drivers $count"
    } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line match name]} {
        dict set unannotated $name $kind
    } elseif {[string trim $line] ne ""} {
        error "unread line in the annotation report: $line"
    }
}

# worst path from each edge of scan_en to every endpoint, setup and hold
set scan_enable [get_ports scan_en]
set tree_drivers {}
set seen_pins {}
set pin_stages {}
set pin_objects {}
foreach {check delay} {setup max hold min} {
    foreach {edge from} {fall -fall_from rise -rise_from} {
        set ends [find_timing_paths $from $scan_enable -path_delay $delay -group_path_count $path_limit \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        set timed {}
        set worst {}
        set other {}
        set cross_clock 0
        set groups {}
        set clock_ends {}
        foreach end $ends {
            dict incr groups [$end path_group_name]
            set pin [get_full_name [$end pin]]
            set slack [expr {[$end slack] * 1e9}]
            if {[get_name [$end startpoint_clock]] ne [get_name [$end target_clk]]} {
                incr cross_clock
            }
            if {![dict exists $endpoint_kind $pin]} {
                dict set other $pin $slack
                continue
            }
            set stages 0
            foreach point [[$end path] pins] {
                if {[get_property $point direction] ne "output"} continue
                incr stages
                if {![dict exists $seen_pins $point]} {
                    dict set seen_pins $point 1
                    lappend tree_drivers $point
                }
            }
            if {![dict exists $pin_stages $pin] || [dict get $pin_stages $pin] < $stages} {
                dict set pin_stages $pin $stages
            }
            dict set pin_objects $pin [$end pin]
            if {[dict exists $timed $pin] && [dict get $timed $pin] <= $slack} {
                continue
            }
            dict set timed $pin $slack
            dict set clock_ends $pin [get_name [$end target_clk]]
            set group [dict get $endpoint_kind $pin]
            if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
                dict set worst $group [list $slack $pin [get_name [$end target_clk]] $end [$end pin]]
            }
        }
        dict for {group count} $groups {
            if {$count >= $path_limit} {
                error "$check paths of group $group reached the limit of $path_limit"
            }
        }

        # stages and end slew of each worst path, read before another search frees the path ends
        dict for {group entry} $worst {
            lassign $entry slack pin clock end pin_object
            set stages 0
            foreach point [[$end path] pins] {
                if {[get_property $point direction] eq "output"} {
                    incr stages
                }
            }
            set slew [get_property $pin_object slew_$delay]
            dict set worst $group [list $slack $pin $clock $stages $slew $pin_object]
        }

        foreach {kind pattern} $kinds {
            foreach scope $scopes {
                set count 0
                set untimed {}
                foreach pin [dict get $enable_pins [list $kind $scope]] {
                    if {[dict exists $timed $pin]} {
                        incr count
                    } else {
                        lappend untimed $pin
                    }
                }
                puts $report "timed $check $edge $kind $scope $count"
                foreach pin $untimed {
                    puts $report "untimed $check $edge $kind $scope $pin"
                }
                if {[dict exists $worst [list $kind $scope]]} {
                    puts $report [format "worst %s %s %s %s %.3f %s %s %d %.3f" $check $edge $kind $scope \
                        {*}[lrange [dict get $worst [list $kind $scope]] 0 4]]
                }
            }
        }
        puts $report "other $check $edge [dict size $other]"
        dict for {pin slack} $other {
            puts $report [format "other_end %s %s %s %.3f" $check $edge $pin $slack]
        }
        puts $report "cross_clock $check $edge $cross_clock"
        set per_clock {}
        foreach clock [all_clocks] {
            dict set per_clock [get_name $clock] 0
        }
        dict for {pin clock} $clock_ends {
            dict incr per_clock $clock
        }
        dict for {clock count} $per_clock {
            puts $report "clock $check $edge $clock $count"
        }
        set slacks [concat [dict values $timed] [dict values $other]]
        if {[llength $slacks]} {
            puts $report [format "wns %s %s %.3f" $check $edge [tcl::mathfunc::min {*}$slacks]]
        }
        dict for {group entry} $worst {
            puts "worst $check path from the $edge of scan_en to a [lindex $group 0] in [lindex $group 1]"
            report_checks $from $scan_enable -to [lindex $entry 5] -path_delay $delay -digits 3 -fields {slew cap fanout}
        }
    }
}

# cells on the longest path to each SCE pin, and its slew
dict for {pin kind} $endpoint_kind {
    if {[dict exists $pin_objects $pin]} {
        set slew [format %.3f [get_property [dict get $pin_objects $pin] slew_max]]
        puts $report "sce $pin [dict get $pin_stages $pin] $slew"
    } else {
        puts $report "sce $pin none none"
    }
}

# The cells that the paths pass, which must be the routed tree with its parasitics. Any cell
# other than a buffer or an inverter is listed, since it puts logic on scan_en.
set masters {}
foreach driver $tree_drivers {
    set master [get_property [get_property $driver instance] ref_name]
    dict incr masters $master
    set name [get_full_name $driver]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
        puts $report "tree_logic $name $master"
    }
    if {[dict exists $unannotated $name]} {
        puts $report "tree_unannotated [string map {" " _} [dict get $unannotated $name]] $name"
    }
}
puts $report "tree_drivers [llength $tree_drivers]"
dict for {master count} $masters {
    puts $report "tree_master $master $count"
}
close $report
