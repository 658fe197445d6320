set input 5_5_fill
source flow/setup.tcl
source flow/clock_nets.tcl
source flow/layout_rules.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
source flow/corners.tcl

# database, layout and netlist before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_masters $build/6_final.v

# The kit's extraction rules are nominal. The slow and fast files scale the capacitance by the
# spread of the kit's other rule sets (12%), as the slow and fast corners read them.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_final.spef
set nominal [open $build/6_final.spef]
set text [read $nominal]
close $nominal
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    set copy [open $build/6_final_$corner.spef w]
    puts -nonewline $copy [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $copy
}

# timing of the final layout at both corners
read_spef -corner slow $build/6_final_slow.spef
read_spef -corner fast $build/6_final_fast.spef
set report $build/6_final.txt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_final_electrical.txt
report_tree_latency $report

# hold buffers against the standard-cell area, fill aside
set cells 0
set hold 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $fill_masters} continue
    set area [expr {[$master getWidth] * [$master getHeight]}]
    incr cells $area
    if {[string match hold* [$inst getName]]} {
        incr hold $area
    }
}
set square [expr {double([ord::microns_to_dbu 1.0]) ** 2}]
set file [open $report a]
puts $file [format "hold buffers %.1f um2 of %.1f um2 standard-cell area, %.2f%%" \
    [expr {$hold / $square}] [expr {$cells / $square}] [expr {100.0 * $hold / $cells}]]
close $file
report_design_area

# the manufacturability rules on the final layout
set rules $build/6_final_rules.txt
close [open $rules w]
set faults [check_padding $rules]
incr faults [check_reserved_tracks $rules]
incr faults [report_clock_layers $clock_port $build/6_final_clock_layers.txt]
if {$faults} {
    error "$faults faults of the manufacturability rules, in $rules and $build/6_final_clock_layers.txt"
}
