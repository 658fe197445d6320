set input 3_1_global_place
source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Order of a list of {object x y} by location: strips of the given height from south to north,
# alternately westward and eastward, so that a walk through the list never jumps far.
proc strip_order {items strip} {
    set strips {}
    foreach item $items {
        dict lappend strips [expr {int([lindex $item 2] / $strip)}] $item
    }
    set ordered {}
    set westward 1
    foreach key [lsort -integer [dict keys $strips]] {
        set row [lsort -real -index 1 [dict get $strips $key]]
        if {$westward} {
            set row [lreverse $row]
        }
        lappend ordered {*}$row
        set westward [expr {!$westward}]
    }
    return $ordered
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock port behind a net, through buffers, inverters and clock gates, with the edge that arrives.
proc clock_source {net} {
    set inverted 0
    while {[$net getBTerms] eq ""} {
        set from [driver $net]
        if {$from eq ""} {
            return ""
        }
        set inst [$from getInst]
        set master [$inst getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* [$master getName]]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* [$master getName]]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return [list [[lindex [$net getBTerms] 0] getName] [expr {$inverted ? "fall" : "rise"}]]
}

# scan flops by clock domain; a synchronizer's first stage travels with the stage behind it
set domains {}
set second_stage {}
set flops [lmap inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set inst
}]
foreach inst $flops {
    if {![string match $sync_first_stage [string map {\\ {}} [$inst getName]]]} continue
    set readers [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} { $iterm getInst } else continue
    }]
    if {[llength $readers] != 1 || [[lindex $readers 0] findITerm SCD] eq "NULL"} {
        error "synchronizer stage [$inst getName] drives more than the next stage"
    }
    dict set second_stage [[lindex $readers 0] getName] $inst
}
set first_stages [dict values $second_stage]
foreach inst $flops {
    if {$inst in $first_stages} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source eq ""} {
        error "no clock port found behind [$inst getName]"
    }
    set unit [list $inst]
    if {[dict exists $second_stage [$inst getName]]} {
        set unit [list [dict get $second_stage [$inst getName]] $inst]
    }
    dict lappend domains $source [list $unit {*}[centre [lindex $unit 0]]]
}

# chains: as many as there are scan ports, shared out by domain size, the largest domain first
set total [llength $flops]
if {![info exists scan_ports]} {
    set scan_ports [lsort -integer [lmap bterm [$block getBTerms] {
        if {[scan [$bterm getName] {scan_in[%d]} bit] == 1} { set bit } else continue
    }]]
}
if {[llength $scan_ports] != $scan_chains} {
    error "the settings give [llength $scan_ports] scan ports for $scan_chains chains"
}
set chains {}
set left $scan_chains
set remaining [dict size $domains]
set sizes [lmap {source units} $domains { list $source [llength $units] }]
foreach entry [lsort -integer -decreasing -index 1 $sizes] {
    set source [lindex $entry 0]
    set units [dict get $domains $source]
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 0]]
    }
    incr remaining -1
    set share [expr {$remaining ? max(1, min($left - $remaining, round(double($scan_chains) * $count / $total))) : $left}]
    if {$share < 1 || double($count) / $share > $scan_chain_limit} {
        error "domain [join $source] has $count scan flops, over $scan_chain_limit in each of $share chains"
    }
    set ordered [strip_order $units [ord::microns_to_dbu 20]]
    set size [expr {int(ceil(double($count) / $share))}]
    set chain {}
    foreach unit $ordered {
        lappend chain {*}[lindex $unit 0]
        if {[llength $chain] >= $size} {
            dict lappend chains $source $chain
            set chain {}
        }
    }
    if {[llength $chain]} {
        dict lappend chains $source $chain
    }
    set made [dict get $chains $source]
    set longest [tcl::mathfunc::max {*}[lmap chain $made { llength $chain }]]
    if {[llength $made] != $share || $longest > $scan_chain_limit} {
        error "domain [join $source] does not split into $share chains of at most $scan_chain_limit flops"
    }
    incr left -$share
}

# stitch: scan_in[k], Q to SCD along the chain, last Q to scan_out[k]
set buffer [$db findMaster sg13g2_buf_1]
set report [open $build/scan_chains.txt w]
set index 0
dict for {source list} $chains {
    foreach chain $list {
        set bit [lindex $scan_ports $index]
        set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
        foreach inst $chain {
            [$inst findITerm SCD] connect $net
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm Q] connect $net
            }
        }
        set port [[$block findBTerm "scan_out\[$bit\]"] getNet]
        set from [driver $port]
        if {$from ne "" && [string match sg13g2_buf_* [[[$from getInst] getMaster] getName]]} {
            [[$from getInst] findITerm A] connect $net
        } else {
            if {$from ne ""} {
                $from disconnect
            }
            set last [lindex $chain end]
            set inst [odb::dbInst_create $block $buffer "scan_out_buffer_$bit"]
            $inst setLocation {*}[centre $last]
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $port
        }
        puts $report "chain $bit clock [join $source] flops [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
        incr index
    }
}
close $report

# tie cells that fed the unstitched scan outputs
foreach inst [$block getInsts] {
    if {![string match {sg13g2_tie*} [[$inst getMaster] getName]]} continue
    set net [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [$net getBTerms] eq ""} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Scan enable and reset trees on the placed loads, so that placement repair sees them. They are
# built again once the clock tree stands.
if {$tree_stage eq "scan_stitch"} {
    source flow/signal_tree.tcl
    build_signal_trees
}
puts "scan chains: $index"

global_connect
write_db $build/3_2_scan_stitch.odb
write_verilog $build/3_2_scan_stitch.v
write_def $build/3_2_scan_stitch.def
