source scripts/flat_design.tcl

set report [open $::env(FLAT_OUT) w]
puts $report "mode $::env(MODE)"
puts $report "corner $corner"
puts $report "netlists $::env(FLAT_NETLISTS)"
puts $report "sdc $::env(FLAT_SDC) $::env(FLAT_EXTRA_SDC)"
puts $report "parasitics $parasitics"

# Drivers that the SPEF left without values, each with the load count of its net. A driver
# with no load has no wire, so the extractor writes no net for it.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set kind ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.?$} $line match count kind]} {
        set kind [string map {" " _} $kind]
        puts $report "${kind}_drivers $count"
    } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line match name]} {
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        if {$driver eq ""} {
            error "unannotated driver $name is neither a pin nor a port"
        }
        # a spare cell's output has no net at all
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} {
            puts $report "${kind}_driver $name loads 0"
            continue
        }
        sta::redirect_string_begin
        report_net $net
        set net_report [sta::redirect_string_end]
        if {![regexp {Number of loads: (\d+)} $net_report match loads]} {
            error "no load count in the net report of $name"
        }
        puts $report "${kind}_driver $name loads $loads"
    } elseif {[string trim $line] ne ""} {
        error "unread line in the annotation report: $line"
    }
}

foreach {kind path} {setup max hold min} {
    puts $report [format "%s_wns_ns %.3f" $kind [expr {[sta::worst_slack_cmd $path] * 1e9}]]
    puts $report [format "%s_tns_ns %.3f" $kind [expr {[sta::total_negative_slack_cmd $path] * 1e9}]]
}
close $report

report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
