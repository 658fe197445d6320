set input 3_2_scan_stitch
source flow/setup.tcl
read_sdc $sdc_func

set block [ord::get_db_block]
set site [ord::microns_to_dbu 0.48]
set row [ord::microns_to_dbu 3.78]
set halo [ord::microns_to_dbu $macro_halo_y]

proc other_end {net output} {
    lmap iterm [$net getITerms] { if {[$iterm isOutputSignal] == $output} { set iterm } else continue }
}

# The register behind or ahead of a pin of an SRAM or partition, through the buffers that repair
# put on the net, when it serves that pin alone (a scan input aside). The buffers go, since the
# register moves to the pin. Returns the register's instance, or nothing.
proc port_register {iterm} {
    set output [$iterm isOutputSignal]
    set net [$iterm getNet]
    set chain {}
    while 1 {
        set ends [other_end $net [expr {!$output}]]
        if {[llength $ends] != 1} {
            return ""
        }
        set end [lindex $ends 0]
        set inst [$end getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [llength [$net getITerms]] != 2} break
        lappend chain $inst $net
        set net [[$inst findITerm [expr {$output ? "X" : "A"}]] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [[$end getMTerm] getName] ni {D Q}} {
        return ""
    }
    set neighbour [expr {[llength $chain] ? [lindex $chain end-1] : [$iterm getInst]}]
    foreach other [$net getITerms] {
        if {$other ne $end && [[$other getMTerm] getName] ne "SCD" && [$other getInst] ne $neighbour} {
            return ""
        }
    }
    if {[llength $chain]} {
        $iterm disconnect
        foreach {buffer between} $chain {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $between
        }
        $iterm connect $net
    }
    return $inst
}

proc place_at_pins {inst pins facing} {
    global site row halo port_register_rows
    set box [$inst getBBox]
    set placed 0
    foreach item [lsort -integer -index 1 $pins] {
        lassign $item iterm along
        set register [port_register $iterm]
        if {$register eq ""} continue
        set step [expr {$placed % $port_register_rows}]
        set width [[$register getMaster] getWidth]
        switch $facing {
            south { $register setLocation [expr {($along - $width / 2) / $site * $site}] [expr {[$box yMin] - $halo - (1 + $step) * $row}] }
            north { $register setLocation [expr {($along - $width / 2) / $site * $site}] [expr {[$box yMax] + $halo + $step * $row}] }
            west { $register setLocation [expr {([$box xMin] - (1 + $step) * ($width + 2 * $site)) / $site * $site}] [expr {$along / $row * $row}] }
            east { $register setLocation [expr {([$box xMax] + $step * ($width + 2 * $site)) / $site * $site}] [expr {$along / $row * $row}] }
        }
        lappend ::port_registers $register
        incr placed
    }
    puts "[$inst getName]: $placed port registers placed at its pins"
}

# The read registers of each SRAM stand under its data outputs, fed straight from them, and its
# own BIST address, data and mask registers under the pins that they drive. The registers that
# serve one pin of a partition stand beside that pin. They take rows or columns from the edge
# outward, in turn, so that the legalizer moves them little.
set port_pins {A_DOUT* A_BIST_DIN* A_BIST_BM* A_BIST_ADDR*}
set port_registers {}
set blocks [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $blocks {
    set master [[$inst getMaster] getName]
    set pins {}
    if {$master in $macro_masters} {
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[$iterm getNet] eq "NULL"} continue
            foreach pattern $port_pins {
                if {[string match $pattern $name]} {
                    lappend pins [list $iterm [[$iterm getBBox] xMin]]
                    break
                }
            }
        }
        place_at_pins $inst $pins [expr {[$inst getOrient] eq "R0" ? "south" : "north"}]
    } elseif {$master eq $block_master} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq $clock_port} continue
            lassign [$iterm getAvgXY] found x y
            lappend pins [list $iterm $y]
        }
        set box [$inst getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        place_at_pins $inst $pins [expr {$middle < [[$block getDieArea] xMax] / 2 ? "east" : "west"}]
    }
}
detailed_placement

# The port registers stay where the legalizer puts them now. Later steps add hold buffers beside
# them, and a register pushed away from its pin would take its clock leaf along.
foreach register $port_registers {
    $register setPlacementStatus FIRM
}

# An SRAM input whose net reaches another SRAM too gets a buffer of its own beside its pin. The
# SRAMs' input slew limit falls to 0.38 ns at the fast corner, which one driver for macros
# 230 um apart does not meet, and repair times the slow corner alone. Repair would take these
# buffers out again, so they are kept as they are.
set buffer_master [[ord::get_db] findMaster $sram_input_buffer]
set isolated 0
foreach macro [lmap inst $blocks { if {[[$inst getMaster] getName] in $macro_masters} { set inst } else continue }] {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
        set shared 0
        foreach other [$net getITerms] {
            if {[$other getInst] ne $macro && [[[$other getInst] getMaster] getName] in $macro_masters} {
                set shared 1
            }
        }
        if {!$shared} continue
        set buffer [odb::dbInst_create $block $buffer_master "sram_input_buffer_$isolated"]
        set own [odb::dbNet_create $block "sram_input_$isolated"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $own
        $iterm disconnect
        $iterm connect $own
        lassign [$iterm getAvgXY] found x y
        set edge [expr {[$macro getOrient] eq "R0" ? [[$macro getBBox] yMin] - $halo - $row : [[$macro getBBox] yMax] + $halo}]
        $buffer setLocation [expr {$x / $site * $site}] $edge
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        incr isolated
    }
}
puts "SRAM inputs with a buffer of their own: $isolated"
detailed_placement

# Pin-end regions. Each channel's blockage gives way at the die's edge to a region that takes
# the buffers of the channel's ports and a spare group.
set db [ord::get_db]
set channel_south [ord::microns_to_dbu [expr {$edge_y + $partition_height}]]
set channel_north [expr {$channel_south + [ord::microns_to_dbu $channel]}]
set die_middle [expr {[[$block getDieArea] xMax] / 2}]
set regions {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getMaxDensity] > 0 || [$box yMin] != $channel_south || [$box yMax] != $channel_north} continue
    set side [expr {[$box xMax] < $die_middle ? "west" : "east"}]
    set width [ord::microns_to_dbu [dict get $pin_end_width $side]]
    if {$side eq "west"} {
        set region [list [$box xMin] [$box yMin] [expr {[$box xMin] + $width}] [$box yMax]]
        set kept [list [expr {[$box xMin] + $width}] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        set region [list [expr {[$box xMax] - $width}] [$box yMin] [$box xMax] [$box yMax]]
        set kept [list [$box xMin] [$box yMin] [expr {[$box xMax] - $width}] [$box yMax]]
    }
    odb::dbBlockage_destroy $blockage
    odb::dbBlockage_create $block {*}$kept
    dict set regions $side $region
}
if {[lsort [dict keys $regions]] ne {east west}} {
    error "channel blockages found for [dict keys $regions], expected west and east"
}

# Each region is a fence of its own, which keeps the repair buffers of the channels' long wires
# out. Those go to the column, as they did when the whole channel was blocked.
set fences {}
dict for {side region} $regions {
    set fence [odb::dbRegion_create $block pin_end_$side]
    $fence setRegionType EXCLUSIVE
    odb::dbBox_create $fence {*}$region
    dict set fences $side [odb::dbGroup_create $fence pin_end_$side]
}

# a spare group in each pin-end region
source flow/spare_cells.tcl
set runs [spare_free_runs]
dict for {side region} $regions {
    lassign $region x1 y1 x2 y2
    set inside [lmap run $runs {
        lassign $run y orient low high origin
        if {$y < $y1 || $y >= $y2 || $high <= $x1 || $low >= $x2} continue
        list $y $orient [expr {max($low, $x1)}] [expr {min($high, $x2)}] $origin
    }]
    set corner [expr {$side eq "west" ? $x2 : $x1}]
    place_spare_group $side $corner $y2 inside 3
    foreach inst [$block getInsts] {
        if {[string match spare_${side}_* [$inst getName]]} {
            [dict get $fences $side] addInst $inst
        }
    }
}

# Every signal port gets a buffer of its own beside its pin: the one that the port buffering
# adds, or a new one where the port drives or is driven by more than one cell or by none. Clock
# ports are left to the tree.
buffer_ports -inputs -outputs -buffer_cell $port_input_buffer
set port_buffers {}
set channel_buffers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name in [list $clock_port $adc_clock_port]} continue
    set net [$bterm getNet]
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set ends [other_end $net $output]
    set buffer ""
    if {[llength $ends] == 1 && [llength [$net getITerms]] == 1} {
        set inst [[lindex $ends 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set buffer $inst
        }
    }
    if {$buffer eq ""} {
        set buffer [odb::dbInst_create $block [$db findMaster $port_input_buffer] "port_buffer_[llength $port_buffers]"]
        set inner [odb::dbNet_create $block "port_buffer_net_[llength $port_buffers]"]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm [expr {$output ? "X" : "A"}]] connect $net
        [$buffer findITerm [expr {$output ? "A" : "X"}]] connect $inner
        $net setDoNotTouch $kept
    }
    set master [expr {$output ? $port_output_buffer : $port_input_buffer}]
    if {[dict exists $port_strong_inputs $name]} {
        set master [dict get $port_strong_inputs $name]
    }
    if {[[$buffer getMaster] getName] ne $master} {
        $buffer swapMaster [$db findMaster $master]
    }

    # at the pin, or in the pin-end region for a channel's pin
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {$x < $die_middle ? "west" : "east"}]
    lassign [dict get $regions $side] x1 y1 x2 y2
    if {$y >= $y1 && $y <= $y2} {
        [dict get $fences $side] addInst $buffer
        dict lappend channel_buffers $side [list $buffer $y]
    } else {
        $buffer setLocation $x [expr {max($y, [[$block getCoreArea] yMin])}]
        $buffer setPlacementStatus PLACED
    }
    lappend port_buffers $buffer
}

# A channel's buffers are spread over its pin-end region but for its spare group, in the order
# of their pins from south to north, so that the short wires from the pins do not crowd.
dict for {side members} $channel_buffers {
    lassign [dict get $regions $side] x1 y1 x2 y2
    set members [lsort -integer -index 1 $members]
    set row_ys [lsort -integer -unique [lmap row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y1 || [$box yMax] > $y2 || [$box xMin] > $x1 || [$box xMax] < $x2} continue
        $box yMin
    }]]
    set per_row [expr {int(ceil(double([llength $members]) / [llength $row_ys]))}]
    set span [expr {[ord::microns_to_dbu [dict get $pin_end_buffers $side]]}]
    set step [expr {$span / $per_row}]
    set index 0
    foreach item $members {
        lassign $item buffer pin_y
        set row [expr {$index / $per_row}]
        set column [expr {$index % $per_row}]
        set y [lindex $row_ys $row]
        set x [expr {$side eq "west" ? $x1 + $column * $step : $x2 - ($column + 1) * $step}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr index
    }
}
global_connect
detailed_placement
source flow/signal_tree.tcl

# input buffers sized for their placed loads
set sizes {}
foreach buffer $port_buffers {
    set input [[$buffer findITerm A] getNet]
    set bterm [lindex [$input getBTerms] 0]
    if {$bterm eq "" || [$bterm getIoType] ne "INPUT"} continue
    set name [$bterm getName]
    if {[dict exists $port_strong_inputs $name] || [llength [lmap pattern $port_unsized_inputs { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
    lassign [[$buffer findITerm X] getAvgXY] found x y
    set items [list [list {} $x $y 0.0]]
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend items [list $iterm $x $y [tree_pin_capacitance $iterm]]
    }
    lassign [tree_load $items] load
    set master [lindex $port_input_sizes end-1]
    foreach {candidate limit} $port_input_sizes {
        if {$load <= $limit} {
            set master $candidate
            break
        }
    }
    if {[[$buffer getMaster] getName] ne $master} {
        $buffer swapMaster [$db findMaster $master]
    }
    dict incr sizes $master
}
puts "input port buffers by size: $sizes"
detailed_placement

# Scan enable and reset trees on the placed loads, the scan enable's below its port buffer, so
# that repair sees them. They are built again once the clock tree stands.
build_signal_trees
detailed_placement
# The buffers and their pins' nets are kept as they are, so that no later repair puts a cell
# between a pin and its buffer.
foreach buffer $port_buffers {
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni [list $clock_port $adc_clock_port]} {
        [$bterm getNet] setDoNotTouch 1
    }
}
puts "port buffers at their pins: [llength $port_buffers]"
write_spare_list $build/spare_cells.txt

# electrical and setup repair under ideal clocks
estimate_parasitics -placement
repair_design
repair_timing -setup
source flow/unloaded_buffers.tcl
remove_unloaded_buffers
source flow/srx_top_clock_nets.tcl
clear_pin_end_fences

detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_worst_slack -max > $build/3_3_timing.txt
report_tns >> $build/3_3_timing.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 3 >> $build/3_3_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/3_3_electrical.txt
report_design_area

write_db $build/3_3_detail_place.odb
write_def $build/3_3_detail_place.def
write_verilog $build/3_3_detail_place.v
