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

# port buffers, then electrical and setup repair under ideal clocks
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup
source flow/unloaded_buffers.tcl
remove_unloaded_buffers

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
