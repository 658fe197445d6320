set input 5_3_detail_route
source flow/setup.tcl
source flow/srx_top_clock_nets.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
source flow/srx_top_corners.tcl
foreach port [list $clock_port $adc_clock_port] {
    assign_clock_layers $port
}
set trunk {}
foreach port [list $clock_port $adc_clock_port] {
    lappend trunk {*}[lmap net [lindex [clock_nets $port] 0] { $net getName }]
}
set_net_layers [lindex $rules_trunk_layers 0]-[lindex $rules_trunk_layers end] [get_nets $trunk]

# setup up to the margin and hold misses on extracted wires, rerouted round by round
set_extraction_rules_file $rcx_rules
repair_extracted_timing $setup_margin $hold_margin $rcx_rules $route_seed

# Slew and load limits at the slow corner. The extraction rules are nominal, and the slow
# corner takes 12% more capacitance, so the limits are repaired on parasitics scaled so.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/5_4_eco.spef
set nominal [open $build/5_4_eco.spef]
set text [read $nominal]
close $nominal
set scaled [open $build/5_4_eco_slow.spef w]
puts -nonewline $scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT 1.12 PF"]
close $scaled
read_spef -corner slow $build/5_4_eco_slow.spef
global_route -start_incremental
repair_design -slew_margin 2 -cap_margin 2

# Repair takes out buffers on inputs whose net it joins to other loads, so each input whose net
# reaches logic gets a buffer of its own here again.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $name in [list $clock_port $adc_clock_port]} continue
    set loads [lmap iterm [[$bterm getNet] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set logic [lmap iterm $loads {
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_buf_* [$master getName]] || [$master getName] eq $diode_master} continue
        set iterm
    }]
    if {[llength $logic]} {
        set stem [string map {[ _ ] {}} $name]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [[$bterm getNet] getName] -buffer_name input_buffer_$stem -net_name input_$stem
        puts "input $name gets a buffer of its own"
    }
}
clear_pin_end_fences
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/5_4_route_drc.rpt -or_seed $route_seed -verbose 1

# checks as after routing
detailed_route -check_only -output_drc $build/5_4_route_check.rpt
set faults [wiring_faults]
set antennas [check_antennas -report_file $build/5_4_antenna.txt]
set clock_faults 0
foreach port [list $clock_port $adc_clock_port] {
    incr clock_faults [report_clock_layers $port $build/5_4_clock_layers_$port.txt]
}
puts "wiring faults $faults, antenna violations $antennas, clock wires off their layers $clock_faults"

write_db $build/5_4_eco.odb
if {$clock_faults} {
    error "$clock_faults clock wires off their layers, listed in $build/5_4_clock_layers_*.txt"
}

# timing on the extracted wires of the result
extract_parasitics -ext_model_file $rcx_rules
set report $build/5_4_eco.txt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_top_latency $clock_port $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_4_electrical.txt
