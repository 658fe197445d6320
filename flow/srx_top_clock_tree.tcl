set input 3_3_detail_place
source flow/setup.tcl
source flow/srx_top_clock_nets.tcl
read_sdc $sdc_func

set block [ord::get_db_block]
set db [ord::get_db]

proc centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each SRAM has a gate of its own and a last clock buffer at its clock pin, which drives the
# macro's two clock pins. These must stay on one net, so the tree builder keeps the buffer.
set count 0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ni $macro_masters} continue
    set clock [$macro findITerm A_CLK]
    set bist_clock [$macro findITerm A_BIST_CLK]
    set gated [$clock getNet]
    if {[$bist_clock getNet] ne $gated} {
        error "[$macro getName] has its two clock pins on different nets"
    }
    lassign [centre $clock] pin_x pin_y
    set buffer [odb::dbInst_create $block [$db findMaster $clock_macro_buffer] "macro_clock_buffer_$count"]
    set net [odb::dbNet_create $block "macro_clock_$count"]
    $net setSigType CLOCK
    $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}] $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $net
    foreach iterm [list $clock $bist_clock] {
        $iterm disconnect
        $iterm connect $net
    }
    incr count
}
puts "SRAM clock buffers: $count"
detailed_placement
set_dont_touch [get_cells macro_clock_buffer_*]

# The partitions' clock pins leave the core clock's net while the tree is built. Otherwise the
# tree builder pads every branch of the hub to the latency of the partitions' own trees, and
# those padding buffers ran free in idle. The pins are fed from the root afterwards.
set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_master} continue
    set pin [$inst findITerm $clock_port]
    lappend partition_pins [list [$inst getName] $pin]
    $pin disconnect
}

# both trees
set_cts_config -sink_clustering_size $clock_fanout -buf_list $clock_buffers -root_buf $clock_root_buffer
build_clock_trees $clock_fanout $clock_max_skew
unset_dont_touch [get_cells macro_clock_buffer_*]
detailed_placement

# The ADC clock's root buffer moves to the west pin-end region beside its pin, so that its strong
# output, and not the port, drives the clock along the channel.
set adc_pin [lindex [[$block findBTerm $adc_clock_port] getBPins] 0]
set adc_root [lmap iterm [[[$block findBTerm $adc_clock_port] getNet] getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
if {[llength $adc_root] != 1} {
    error "$adc_clock_port drives [llength $adc_root] cells, expected the tree's root buffer"
}
set adc_root [lindex $adc_root 0]
set box [$adc_pin getBBox]
$adc_root setLocation [expr {[[$block getCoreArea] xMin] + [ord::microns_to_dbu [dict get $pin_end_width west]] - [[$adc_root getMaster] getWidth]}] [$box yMin]
$adc_root setPlacementStatus PLACED
[$block findGroup pin_end_west] addInst $adc_root
detailed_placement
$adc_root setPlacementStatus FIRM
lassign [$adc_root getLocation] x y
puts [format "ADC clock root %s at (%.2f, %.2f)" [$adc_root getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
check_placement -verbose

# Each partition's clock pin is fed from the root buffer's net through buffers spaced along the
# way, from the root outward. The south partitions' feeds are half as long as the north ones', so
# their first buffer is an 8x one, which brings their registers nearer to those of the north
# partitions (run r24).
set root [[[$block findBTerm $clock_port] getNet] getITerms]
set root_buffer [lindex [lmap iterm $root { if {[$iterm isInputSignal]} { $iterm getInst } else continue }] 0]
set root_net [[$root_buffer findITerm X] getNet]
lassign [[$root_buffer findITerm X] getAvgXY] found root_x root_y
set own [lmap iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} { format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] } else continue
}]
foreach item $partition_pins {
    lassign $item name pin
    $pin connect $root_net
    lassign [$pin getAvgXY] found pin_x pin_y
    set feeds [dict get $clock_partition_feeds $name]
    for {set stage 1} {$stage <= [llength $feeds]} {incr stage} {
        set share [expr {double($stage) / ([llength $feeds] + 1)}]
        set x [expr {round($root_x + ($pin_x - $root_x) * $share)}]
        set y [expr {round($root_y + ($pin_y - $root_y) * $share)}]
        insert_buffer -buffer_cell [lindex $feeds $stage-1] -load_pins [list $name/$clock_port] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ${name}_clock_feed_$stage -net_name ${name}_clock_feed_$stage
    }
}
detailed_placement

# The top's own tree is held back by buffers at its root, so that its registers fall within the
# window of the partitions' registers, whose trees lie behind the feeds. A single chain in the
# trunk costs less power than padding every branch, and the count comes from a routed run.
for {set stage 0} {$stage < $clock_top_delay} {incr stage} {
    insert_buffer -buffer_cell $clock_top_delay_buffer -load_pins $own \
        -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
        -buffer_name clock_top_delay_buffer_$stage -net_name clock_top_delay_$stage
}
detailed_placement

# An SRAM holds its inputs 0.38 ns past its clock at the fast corner, longer than its port
# registers take to change their outputs. Each SRAM's own gate is therefore fed from the tree net
# one level above the registers' leaves, which puts the macro's clock ahead of theirs without
# leaving the core clock's 0.7 ns skew window (run r24). The SRAMs' inputs have over 4 ns of
# setup slack for the hold buffers that the smaller lead needs.
set gates [lmap inst [$block getInsts] { if {[string match $sram_clock_gates [$inst getName]]} { set inst } else continue }]
foreach gate $gates {
    set pin [$gate findITerm CLK]
    set net [$pin getNet]
    set chosen $net
    for {set level 0} {$level < $sram_clock_advance} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
        set loads [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
        if {$loads < $clock_fanout} {
            set chosen $net
        }
    }
    set old [$pin getNet]
    $pin disconnect
    $pin connect $chosen

    # a tree buffer left without loads goes, and its net with it
    while {$old ne $chosen && [llength [lmap iterm [$old getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]] == 0} {
        set driver [$old getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        set next [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old
        set old $next
    }
    puts "SRAM clock gate [$gate getName] on [$chosen getName]"

    # The tree sized this buffer for its own branch, and a gate far off on its net made the
    # registers below it 0.5 ns late on routed wires, so it takes the root buffer's size.
    set driver [[$chosen getFirstOutput] getInst]
    if {[[$driver getMaster] getName] in $clock_buffers} {
        $driver swapMaster [$db findMaster $clock_root_buffer]
    }
}
detailed_placement
foreach port [list $clock_port $adc_clock_port] {
    assign_clock_layers $port
}

# Later stages must neither resize nor remove the cells of either tree.
foreach port [list $clock_port $adc_clock_port] {
    lassign [clock_nets $port] trunk leaves
    foreach net [concat $trunk $leaves] {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            [$driver getInst] setDoNotTouch 1
        }
    }
}

# reports, with the port budgets counted from the tree
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
set report $build/4_1_clock_tree.txt
report_cts -out_file $report
report_top_latency $clock_port $report
report_top_latency $adc_clock_port $report
source flow/srx_top_corners.tcl
report_clock_skew -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
report_check_types -max_fanout -max_slew -max_capacitance -violators >> $report
report_design_area

write_db $build/4_1_clock_tree.odb
write_verilog $build/4_1_clock_tree.v
