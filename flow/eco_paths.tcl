set input 6_final
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
source flow/srx_top_corners.tcl
read_spef -corner slow $build/6_final_slow.spef
read_spef -corner fast $build/6_final_fast.spef

# the new path into the record's register, and the setting's other loads
set record [get_pins {u_sequencer.status_words[24]$_DFF_P_/D}]
set setting [get_pins {u_sequencer.capture_ctrl$_DFFE_PP0P_/Q}]

set report $::env(ECO_PATHS)
close [open $report w]
foreach corner {slow fast} {
    foreach delay {max min} {
        report_checks -to $record -path_delay $delay -corner $corner -fields {cap slew} -digits 3 >> $report
        report_checks -through $setting -path_delay $delay -corner $corner -group_path_count 3 -digits 3 >> $report
    }
}
