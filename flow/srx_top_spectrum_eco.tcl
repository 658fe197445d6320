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

# Instances by their names as the netlist prints them, without the escapes of the database.
set by_name {}
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
proc instance {name} {
    global by_name
    if {![dict exists $by_name $name]} {
        error "no instance $name in the start database"
    }
    dict get $by_name $name
}
proc pin_net {name pin} {
    set net [[[instance $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$name/$pin is not connected"
    }
    return $net
}

# A register that resets to 1 is a flip-flop that resets to 0 and holds the complement, since the
# kit has no set flip-flop. Synthesis names it with a reset value of 1.
proc register_output {name} {
    if {[regexp {\$_[A-Z]+_P[PN]1P?_$} $name]} {
        error "$name holds the complement of its register"
    }
    pin_net $name Q
}
proc complement_output {name} {
    if {![regexp {\$_[A-Z]+_P[PN]1P?_$} $name]} {
        error "$name holds its register as it is"
    }
    pin_net $name Q
}

# A leaf of the gated clock that drives the reference register and has a sink to spare under
# the tree's fanout: the reference's own leaf if it has, else the nearest leaf of the same gate.
proc sinks {net} {
    llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc clock_leaf {reference} {
    global clock_fanout
    set leaf [pin_net $reference CLK]
    if {[sinks $leaf] < $clock_fanout} {
        return $leaf
    }
    set root $leaf
    while {[set driver [driver_of $root]] ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        set root [[$driver findITerm A] getNet]
    }
    lassign [[instance $reference] getLocation] x y
    set best ""
    set todo [list $root]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        set leaf_sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_buf_* [$master getName]]} {
                lappend todo [[[$iterm getInst] findITerm X] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                incr leaf_sinks
            }
        }
        if {!$leaf_sinks || [sinks $net] >= $clock_fanout} continue
        lassign [[driver_of $net] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        error "no leaf of the clock of $reference has a sink to spare"
    }
    lindex $best 1
}

remove_fillers
set start_insts [$block getInsts]
source flow/srx_top_route_layers.tcl
global_route -start_incremental

# New cells and nets. A cell is given as master, name and pin-net pairs, and each net that a
# new cell drives is made here. The netlist shares one name space between cells and nets, so a
# net of the patch ends in _net, apart from the registers' outputs, which take the RTL's names.
set new_insts {}
set touched {}
proc new_net {name} {
    global block touched
    if {[string match eco_* $name]} {
        append name _net
    }
    if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
        error "the name $name is taken"
    }
    set net [odb::dbNet_create $block $name]
    lappend touched $net
    return $net
}
proc new_cell {master name args} {
    global block db new_insts touched
    if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
        error "the name $name is taken"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "could not make $name of $master"
    }
    foreach {pin net} $args {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$master has no pin $pin"
        }
        $iterm connect $net
        lappend touched $net
    }
    lappend new_insts $inst
    return $inst
}

# register write decode in the sequencer: a staged write for target 4, index 3
set valid [register_output {u_cfg.apply_valid$_DFF_PP0_}]
foreach bit {0 1 2 3} {
    set apply_target($bit) [register_output "u_cfg.apply_target\[$bit\]\$_DFF_P_"]
}
for {set bit 0} {$bit < 12} {incr bit} {
    set apply_index($bit) [register_output "u_cfg.apply_index\[$bit\]\$_DFF_P_"]
}
set data0 [register_output {u_cfg.apply_data[0]$_DFF_P_}]

set zero_a [new_net eco_capture_ctrl_zero_a]
set zero_b [new_net eco_capture_ctrl_zero_b]
set zero_c [new_net eco_capture_ctrl_zero_c]
set ones_n [new_net eco_capture_ctrl_ones_n]
set low [new_net eco_capture_ctrl_low]
set write [new_net eco_capture_ctrl_write]
new_cell sg13g2_nor4_1 eco_capture_ctrl_zero_a A $apply_target(3) B $apply_target(1) C $apply_target(0) D $apply_index(11) Y $zero_a
new_cell sg13g2_nor4_1 eco_capture_ctrl_zero_b A $apply_index(10) B $apply_index(9) C $apply_index(8) D $apply_index(7) Y $zero_b
new_cell sg13g2_nor4_1 eco_capture_ctrl_zero_c A $apply_index(6) B $apply_index(5) C $apply_index(4) D $apply_index(3) Y $zero_c
new_cell sg13g2_nand4_1 eco_capture_ctrl_ones A $valid B $apply_target(2) C $apply_index(1) D $apply_index(0) Y $ones_n
new_cell sg13g2_nor2_1 eco_capture_ctrl_low A $apply_index(2) B $ones_n Y $low
new_cell sg13g2_and4_1 eco_capture_ctrl_write A $zero_a B $zero_b C $zero_c D $low X $write

# capture_ctrl and spectrum_invert on the clock, reset and scan enable of epoch_offset; the
# capture takes the register when the sequencer writes FRAME_START (state 3)
set anchor {u_sequencer.epoch_offset[0]$_DFFE_PP0P_}
set control [new_net {u_sequencer.capture_ctrl}]
set control_next [new_net eco_capture_ctrl_next]
new_cell sg13g2_mux2_1 eco_capture_ctrl_mux A0 $control A1 $data0 S $write X $control_next
set control_flop [new_cell sg13g2_sdfrbpq_1 {u_sequencer.capture_ctrl$_DFFE_PP0P_} D $control_next Q $control \
    CLK [clock_leaf $anchor] RESET_B [pin_net $anchor RESET_B] SCE [pin_net $anchor SCE]]

foreach bit {0 1 2} {
    set state($bit) [register_output "u_sequencer.state\[$bit\]\$_DFFE_PP0P_"]
}
set frame_write_n [new_net eco_spectrum_invert_hold]
new_cell sg13g2_nand3b_1 eco_spectrum_invert_hold A_N $state(2) B $state(1) C $state(0) Y $frame_write_n
set spectrum [new_net {u_sequencer.spectrum_invert}]
set spectrum_next [new_net eco_spectrum_invert_next]
new_cell sg13g2_mux2_1 eco_spectrum_invert_mux A0 $control A1 $spectrum S $frame_write_n X $spectrum_next
set spectrum_flop [new_cell sg13g2_sdfrbpq_1 {u_sequencer.spectrum_invert$_DFFE_PP0P_} D $spectrum_next Q $spectrum \
    CLK [clock_leaf $anchor] RESET_B [pin_net $anchor RESET_B] SCE [pin_net $anchor SCE]]

# frame_invert in the capture: loaded at an ADC clear, at a frame's last sample, and at a
# sample outside a frame that begins none, on the clock leaf of the sample numbering
set adc_running [register_output {u_adc_state_sync.q$_DFF_PP0_}]
set frame_open [register_output {u_capture.frame_open$_DFFE_PP0P_}]
set phase_match_n [complement_output {u_capture.phase_match$_DFF_PP1_}]
for {set bit 0} {$bit < 11} {incr bit} {
    set capture_index($bit) [register_output "u_capture.frame_index\[$bit\]\$_DFFE_PP_"]
}
set last_a [new_net eco_frame_invert_last_a]
set last_b [new_net eco_frame_invert_last_b]
set last_c [new_net eco_frame_invert_last_c]
set not_last [new_net eco_frame_invert_not_last]
set inside [new_net eco_frame_invert_inside]
set invert_load [new_net eco_frame_invert_load]
new_cell sg13g2_nand4_1 eco_frame_invert_last_a A $capture_index(10) B $capture_index(9) C $capture_index(8) D $capture_index(7) Y $last_a
new_cell sg13g2_nand4_1 eco_frame_invert_last_b A $capture_index(6) B $capture_index(5) C $capture_index(4) D $capture_index(3) Y $last_b
new_cell sg13g2_nand3_1 eco_frame_invert_last_c A $capture_index(2) B $capture_index(0) C $frame_open Y $last_c
new_cell sg13g2_or4_1 eco_frame_invert_not_last A $last_a B $last_b C $last_c D $capture_index(1) X $not_last
new_cell sg13g2_nand2b_1 eco_frame_invert_inside A_N $frame_open B $phase_match_n Y $inside
new_cell sg13g2_nand3_1 eco_frame_invert_load A $adc_running B $not_last C $inside Y $invert_load

set anchor {u_capture.phase_match$_DFF_PP1_}
set invert [new_net {u_capture.frame_invert}]
set invert_next [new_net eco_frame_invert_next]
new_cell sg13g2_mux2_1 eco_frame_invert_mux A0 $invert A1 $spectrum S $invert_load X $invert_next
set invert_flop [new_cell sg13g2_sdfrbpq_1 {u_capture.frame_invert$_DFFE_PP0P_} D $invert_next Q $invert \
    CLK [clock_leaf $anchor] RESET_B [pin_net $anchor RESET_B] SCE [pin_net $anchor SCE]]

# Saturating negation of the Q byte of the FIFO's read data. Bit i flips when a lower bit is set,
# and every bit flips for -128, so -128 becomes +127.
for {set bit 0} {$bit < 8} {incr bit} {
    set read_q($bit) [register_output "u_capture.u_fifo.read_data\[[expr {$bit + 8}]\]\$_DFF_P_"]
}
set negate_lower(1) $read_q(0)
set negate_lower(2) [new_net eco_negate_lower_2]
set negate_lower(3) [new_net eco_negate_lower_3]
set negate_lower(4) [new_net eco_negate_lower_4]
set negate_lower(5) [new_net eco_negate_lower_5]
set negate_lower(6) [new_net eco_negate_lower_6]
set negate_lower(7) [new_net eco_negate_lower_7]
new_cell sg13g2_or2_1 eco_negate_lower_2 A $read_q(0) B $read_q(1) X $negate_lower(2)
new_cell sg13g2_or3_1 eco_negate_lower_3 A $read_q(0) B $read_q(1) C $read_q(2) X $negate_lower(3)
new_cell sg13g2_or4_1 eco_negate_lower_4 A $read_q(0) B $read_q(1) C $read_q(2) D $read_q(3) X $negate_lower(4)
new_cell sg13g2_or2_1 eco_negate_lower_5 A $negate_lower(4) B $read_q(4) X $negate_lower(5)
new_cell sg13g2_or3_1 eco_negate_lower_6 A $negate_lower(4) B $read_q(4) C $read_q(5) X $negate_lower(6)
new_cell sg13g2_or4_1 eco_negate_lower_7 A $negate_lower(4) B $read_q(4) C $read_q(5) D $read_q(6) X $negate_lower(7)
set minimum [new_net eco_negate_minimum]
new_cell sg13g2_nor2b_1 eco_negate_minimum A $negate_lower(7) B_N $read_q(7) Y $minimum

# the corrected byte takes over every functional load of the read data, and the scan chain
# keeps the register's own output
set negate_flip(0) [new_net eco_negate_flip_n_0]
new_cell sg13g2_nand2_1 eco_negate_flip_0 A $invert B $minimum Y $negate_flip(0)
for {set bit 1} {$bit < 8} {incr bit} {
    set negate_flip($bit) [new_net eco_negate_flip_n_$bit]
    new_cell sg13g2_o21ai_1 eco_negate_flip_$bit A1 $negate_lower($bit) A2 $minimum B1 $invert Y $negate_flip($bit)
}
for {set bit 0} {$bit < 8} {incr bit} {
    set loads {}
    foreach iterm [$read_q($bit) getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
        if {[lsearch -exact $new_insts [$iterm getInst]] >= 0} continue
        lappend loads $iterm
    }
    if {![llength $loads]} {
        error "read data bit [expr {$bit + 8}] has no functional load"
    }
    set corrected [new_net eco_capture_q_$bit]
    new_cell sg13g2_xnor2_1 eco_negate_out_$bit A $read_q($bit) B $negate_flip($bit) Y $corrected
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $corrected
    }
    lappend touched $read_q($bit)
    puts "read data bit [expr {$bit + 8}]: [llength $loads] loads moved to the corrected byte"
}

# Each new register joins a scan chain right after a register of its own clock leaf whose
# output goes straight to the next scan input, so the shift hop sees no skew.
foreach flop [list $control_flop $spectrum_flop $invert_flop] {
    set leaf [[$flop findITerm CLK] getNet]
    set anchor_inst ""
    foreach sink [$leaf getITerms] {
        set candidate [$sink getInst]
        if {$candidate eq $flop || [$candidate findITerm SCD] eq "NULL"} continue
        set anchor_q [[$candidate findITerm Q] getNet]
        set next [lmap iterm [$anchor_q getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm getInst] ne $flop} { set iterm } else continue
        }]
        if {[llength $next] == 1} {
            set anchor_inst $candidate
            break
        }
    }
    if {$anchor_inst eq ""} {
        error "no register on the clock leaf of [$flop getName] drives a scan input directly"
    }
    set next [lindex $next 0]
    [$flop findITerm SCD] connect $anchor_q
    $next disconnect
    $next connect [[$flop findITerm Q] getNet]
    lappend touched $anchor_q $leaf
    set flop_anchor($flop) $anchor_inst
    set chain_anchor([$flop getName]) [string map {\\ {}} [$anchor_inst getName]]
    puts "scan: [$flop getName] on [$leaf getName], after [$anchor_inst getName], before [[$next getInst] getName]"
}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend touched [$iterm getNet]
        }
    }
}
global_connect

# Every start instance keeps its place and size from here on, and repair may buffer only the
# nets that the patch touched.
foreach inst $start_insts {
    $inst setDoNotTouch 1
}
set touched [lsort -unique $touched]
foreach net [$block getNets] {
    if {[lsearch -exact -sorted $touched $net] < 0 && ![$net isSpecial]} {
        $net setDoNotTouch 1
    }
}

# Legalization moves only the cells given: every other cell is locked while it runs, so cells
# that are already routed keep their places.
proc place_cells {movable} {
    set moving {}
    foreach inst $movable {
        dict set moving $inst 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
proc cells_since {before} {
    lmap inst [[ord::get_db_block] getInsts] { if {[dict exists $before $inst]} continue; set inst }
}
proc cell_set {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells $inst 1
    }
    return $cells
}

# A new cell starts at the mean of the placed cells that it connects to, a register at its
# anchor, and legalization moves only the new cells into free sites.
set placed {}
proc mean_place {inst} {
    global new_insts placed
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getITermCount] > 40} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[lsearch -exact $new_insts $other_inst] >= 0 && [lsearch -exact $placed $other_inst] < 0} continue
            lassign [$other_inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {!$count} {
        return {}
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
foreach inst $new_insts {
    if {[info exists flop_anchor($inst)]} {
        $inst setLocation {*}[$flop_anchor($inst) getLocation]
        $inst setPlacementStatus PLACED
        lappend placed $inst
    }
}
for {set pass 0} {$pass < 4 && [llength $placed] < [llength $new_insts]} {incr pass} {
    foreach inst $new_insts {
        if {[lsearch -exact $placed $inst] >= 0} continue
        set place [mean_place $inst]
        if {![llength $place]} continue
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
        lappend placed $inst
    }
}
if {[llength $placed] < [llength $new_insts]} {
    error "[expr {[llength $new_insts] - [llength $placed]}] new cells connect to no placed cell"
}
place_cells $new_insts
foreach inst $new_insts {
    puts "placed [$inst getName] at [lmap value [$inst getLocation] { ord::dbu_to_microns $value }]"
}

# only the touched nets are routed again
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $build/eco_route_drc.rpt -or_seed $route_seed -verbose 1

# A rerouted net that breaks an antenna rule gets a diode or a jumper, and is routed again.
set antennas [check_antennas -report_file $build/eco_antenna_route.txt]
if {$antennas} {
    global_route -start_incremental
    set before [cell_set]
    repair_antennas $diode_master -ratio_margin $antenna_margin
    place_cells [cells_since $before]
    global_route -end_incremental
    detailed_route -output_drc $build/eco_route_drc_antenna.rpt -or_seed $route_seed -verbose 1
}

# setup and hold of the new paths on extracted wires, the slow corner's capacitance scaled
# as the final stage scales it
set_extraction_rules_file $rcx_rules
proc read_extracted {name} {
    global build rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build/$name.spef
    set nominal [open $build/$name.spef]
    set text [read $nominal]
    close $nominal
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set copy [open $build/${name}_$corner.spef w]
        puts -nonewline $copy [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $copy
        read_spef -corner $corner $build/${name}_$corner.spef
    }
}
read_extracted eco_round_1
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set before [cell_set]
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
set repair_cells [cells_since $before]
set repaired [llength $repair_cells]
puts "timing repair added $repaired cells"
if {$repaired} {
    place_cells $repair_cells
    global_route -end_incremental
    detailed_route -output_drc $build/eco_route_drc_repair.rpt -or_seed $route_seed -verbose 1
} else {
    global_route -end_incremental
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

write_db $build/5_4_eco.odb

# each new register and the start register that it follows in its chain
set insertions [open $build/scan_insertions.txt w]
foreach flop [list $control_flop $spectrum_flop $invert_flop] {
    puts $insertions "[$flop getName] after $chain_anchor([$flop getName])"
}
close $insertions

if {$clock_faults || $faults} {
    error "$faults wiring faults and $clock_faults clock wires off their layers after the ECO"
}
puts "ECO cells added: [llength $new_insts] patch, $repaired repair"
