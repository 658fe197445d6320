set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set out $::env(HANDOFF_LEVEL_DIR)
set mode $::env(MODE)
set sdc $::env(SDC)
set report $::env(REPORT)
source flow/$level.tcl

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
foreach view [split [string trim [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]]] {
    read_liberty $view
}
read_db $build/6_final.odb

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The project's constraints call the sign-off helpers. The timer writes them out again as
# plain commands with numbers, and a fresh session reads that file as the check.
if {[info exists ::env(WRITE)]} {
    write_sdc -no_timestamp -digits 4 $::env(WRITE)
}

set file [open $report w]
puts $file "clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
close $file
report_worst_slack -max -digits 4 >> $report
report_tns -max -digits 4 >> $report
report_worst_slack -min -digits 4 >> $report
report_tns -min -digits 4 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 4 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 4 >> $report
check_setup -verbose >> $report
