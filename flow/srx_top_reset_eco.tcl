set input 0_start
source flow/setup.tcl
source flow/srx_top_clock_nets.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
source flow/srx_top_corners.tcl
foreach port [list $clock_port $adc_clock_port] {
    assign_clock_layers $port
}
set block [ord::get_db_block]
set db [ord::get_db]
set start $::env(START_DIR)

# the ADC reset's paths in the start layout, on its own parasitics
proc report_reset {file} {
    global adc_reset_port
    report_worst_slack -max -digits 3 > $file
    report_worst_slack -min -digits 3 >> $file
    foreach corner {slow fast} {
        report_checks -from [get_ports $adc_reset_port] -path_delay max -corner $corner -digits 3 \
            -fields {cap slew} >> $file
        report_checks -from [get_pins u_adc_reset.u_sync.q*/Q] -path_delay max -corner $corner -digits 3 >> $file
        report_checks -from [get_pins u_adc_reset.u_sync.q*/Q] -path_delay min -corner $corner -digits 3 >> $file
    }
}
set adc_reset_port adc_rst_n
foreach corner {slow fast} {
    read_spef -corner $corner $start/6_final_$corner.spef
}
report_reset $build/reset_eco_before.txt

# The port's wire runs the length of the west channel to the first buffer at the hub, beside
# adc_clk. An input buffer in the channel's first site, next to the pin, drives it from there.
set port_net [$block findNet $adc_reset_port]
set loads [$port_net getITerms]
if {[llength $loads] != 2} {
    error "$adc_reset_port reaches [llength $loads] pins, expected a buffer and a diode"
}
set buffer_master sg13g2_buf_16
set buffer_x 9.60
set buffer_y 1341.90
set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] eco_adc_reset_input]
set buffered [odb::dbNet_create $block eco_adc_reset_input_net]
# The start cells and nets are marked so that repair leaves them alone. The loads keep their
# places and sizes, and only their input pins change nets.
$port_net setDoNotTouch 0
foreach iterm $loads {
    set load [$iterm getInst]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $buffered
    $load setDoNotTouch 1
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm X] connect $buffered
$buffer setOrient R0
$buffer setLocation [ord::microns_to_dbu $buffer_x] [ord::microns_to_dbu $buffer_y]
$buffer setPlacementStatus PLACED
global_connect

# The channel's hard blockage is cut to the buffer's own site.
set cell [$buffer getBBox]
set channel_blockage ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    if {[$box xMin] <= [$cell xMin] && [$box xMax] >= [$cell xMax] && [$box yMin] <= [$cell yMin] && [$box yMax] >= [$cell yMax]} {
        set channel_blockage $blockage
    }
}
if {$channel_blockage eq ""} {
    error "no hard blockage holds the site of [$buffer getName]"
}
set box [$channel_blockage getBBox]
set pieces [list \
    [$box xMin] [$box yMin] [$box xMax] [$cell yMin] \
    [$cell xMax] [$cell yMin] [$box xMax] [$cell yMax] \
    [$box xMin] [$cell yMax] [$box xMax] [$box yMax]]
odb::dbBlockage_destroy $channel_blockage
foreach {x_low y_low x_high y_high} $pieces {
    if {$x_high > $x_low && $y_high > $y_low} {
        odb::dbBlockage_create $block $x_low $y_low $x_high $y_high
    }
}
check_placement -verbose
puts "placed [$buffer getName] ($buffer_master) at $buffer_x $buffer_y"

# Both nets of the reset are routed again. The buffer's long wire takes a rule of six times the
# spacing, which moves it off adc_clk's neighbouring tracks. The stub from the pin keeps the
# default rule, because the wide spacing there pushed the pin-access jogs of the ADC inputs
# beside it, which changes their antenna figures in the abstract.
set rule adc_reset_spacing
create_ndr -name $rule -spacing {Metal2:TopMetal1 *6} -width {Metal1:TopMetal2 *1}
source flow/srx_top_route_layers.tcl
global_route -start_incremental
assign_ndr -ndr $rule -net [$buffered getName]
foreach net [list $port_net $buffered] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $build/eco_route_drc.rpt -or_seed $route_seed -verbose 1

set antennas [check_antennas -report_file $build/eco_antenna_route.txt]
set repair_cells {}
if {$antennas} {
    set before [lmap inst [$block getInsts] { set inst }]
    global_route -start_incremental
    repair_antennas $diode_master -ratio_margin $antenna_margin
    set repair_cells [lmap inst [$block getInsts] { if {$inst in $before} continue; set inst }]
    global_route -end_incremental
    detailed_route -output_drc $build/eco_route_drc_antenna.rpt -or_seed $route_seed -verbose 1
}

# checks as after routing
detailed_route -check_only -output_drc $build/eco_route_check.rpt
set faults [check_wiring]
set antennas [check_antennas -report_file $build/eco_antenna.txt]
set clock_faults 0
foreach port [list $clock_port $adc_clock_port] {
    incr clock_faults [report_clock_layers $port $build/eco_clock_layers_$port.txt]
}
puts "wiring faults $faults, antenna violations $antennas, clock wires off their layers $clock_faults"
report_wire_length -net [get_nets [list $adc_reset_port [$buffered getName]]] -verbose -detailed_route

# the reset's paths after the change, on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/reset_eco.spef
set nominal [open $build/reset_eco.spef]
set text [read $nominal]
close $nominal
foreach {corner scale} {slow 1.12 fast 0.88} {
    set copy [open $build/reset_eco_$corner.spef w]
    puts -nonewline $copy [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $copy
    read_spef -corner $corner $build/reset_eco_$corner.spef
}
report_reset $build/reset_eco_after.txt

write_db $build/5_4_eco.odb

if {$clock_faults || $faults || $antennas} {
    error "$faults wiring faults, $antennas antenna violations and $clock_faults clock wires off their layers after the ECO"
}
puts "ECO cells added: 1 buffer, [llength $repair_cells] antenna repair"
