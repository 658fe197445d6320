set input 4_2_clock_repair
source flow/setup.tcl
source flow/srx_top_clock_nets.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
source flow/srx_top_corners.tcl
foreach port [list $clock_port $adc_clock_port] {
    assign_clock_layers $port
}

# Diodes at the partitions' pins. The partition's abstract carries no gate or diffusion area,
# so the top's antenna check cannot see what a net joins inside it: each partition input gets a
# diode beside its pin, and each gate that a partition output drives gets one beside it. The
# top's own inputs get one beside their first gate, because the chip's wire will join them.
# The partitions' clock pins are left out: their buffers stand beside them.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $diode_master]
set diodes 0
proc add_diode {net x y} {
    global block diode diodes
    set inst [odb::dbInst_create $block $diode "antenna_diode_$diodes"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $kept
    incr diodes
}
proc input_loads {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_master} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq $clock_port} continue
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            add_diode $net $x $y
        } else {
            foreach load [input_loads $net] {
                if {[[[$load getInst] getMaster] getName] eq $block_master} continue
                add_diode $net {*}[[$load getInst] getLocation]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set load [lindex [input_loads [$bterm getNet]] 0]
    if {$load ne ""} {
        add_diode [$bterm getNet] {*}[[$load getInst] getLocation]
        if {[[$load getInst] getGroup] ne "NULL"} {
            [[$load getInst] getGroup] addInst [$block findInst "antenna_diode_[expr {$diodes - 1}]"]
        }
    }
}
global_connect
detailed_placement
check_placement -verbose
puts "antenna diodes: $diodes"

# The ADC reset's buffered wire and the ADC clock's root net run the west channel beside the ADC
# data wires. The reset takes six times the spacing, which the crosstalk study of release 1.3
# found to leave it no coupling of note. The clock's root net took 52 fF from one data wire at
# the default spacing in the first routing of release 2.0, and it takes three times the spacing
# on Metal5 and TopMetal1, where it runs. Six times the spacing on every layer drove its trunk
# down to Metal3 beside the power straps. The stubs from the pins keep the default rule.
create_ndr -name adc_reset_spacing -spacing {Metal2:TopMetal1 *6} -width {Metal1:TopMetal2 *1}
create_ndr -name adc_clock_spacing -spacing {Metal5:TopMetal1 *3} -width {Metal5:TopMetal1 *1}
foreach {port rule} [list adc_rst_n adc_reset_spacing $adc_clock_port adc_clock_spacing] {
    set first [lmap iterm [[[$block findBTerm $port] getNet] getITerms] { if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $diode_master} { $iterm getInst } else continue }]
    if {[llength $first] != 1} {
        error "$port drives [llength $first] cells, expected its buffer"
    }
    assign_ndr -ndr $rule -net [[[[lindex $first 0] findITerm X] getNet] getName]
}

source flow/srx_top_route_layers.tcl
global_route -guide_file $build/5_1_global_route.guide -congestion_report_file $build/5_1_congestion.rpt -congestion_iterations 250 -verbose

# repair on the routes' parasitics, then the routes of what moved
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
clear_pin_end_fences
detailed_placement
with_output_to_variable last_route { global_route -end_incremental -congestion_iterations 100 }
puts $last_route

# reports
estimate_parasitics -global_routing
set report $build/5_1_global_route.txt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_top_latency $clock_port $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_1_electrical.txt
report_design_area

write_db $build/5_1_global_route.odb

# Detailed routing starts only from a route in which every gcell edge has free tracks. Edges
# that go over the derated capacity alone are listed in the congestion report, which the last
# route rewrote, and counted in the run record.
set file [open $build/5_1_congestion.rpt]
set overflow [regexp -all {violation type:} [read $file]]
close $file
puts "gcell edges over the derated capacity: $overflow"
if {$overflow && ![regexp {GRT-9010\] [0-9]+ gcell edges exceed the adjusted capacity by [0-9]+ tracks; all have free tracks} $last_route]} {
    error "global route ends with $overflow gcell edges over capacity, some without free tracks, listed in $build/5_1_congestion.rpt"
}
