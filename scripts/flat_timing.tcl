source scripts/flat_design.tcl

set report [open $::env(FLAT_OUT) w]
puts $report "mode $::env(MODE)"
puts $report "corner $corner"
puts $report "netlists $::env(FLAT_NETLISTS)"
puts $report "sdc $::env(FLAT_SDC) $::env(FLAT_EXTRA_SDC)"
puts $report "parasitics $parasitics"

# drivers that the SPEF left without values
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
foreach {match count kind} [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} $annotation] {
    puts $report "[string map {" " _} $kind]_drivers $count"
}

foreach {kind path} {setup max hold min} {
    puts $report [format "%s_wns_ns %.3f" $kind [expr {[sta::worst_slack_cmd $path] * 1e9}]]
    puts $report [format "%s_tns_ns %.3f" $kind [expr {[sta::total_negative_slack_cmd $path] * 1e9}]]
}
close $report

report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
