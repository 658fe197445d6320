source tools/router.tcl

# A leaf net drives a register or macro clock pin, and every other net of the clock network is
# part of the trunk. Both lists are walked from the clock port through buffers, inverters and gates.
proc clock_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return 1
    }
    expr {[[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm GCLK] eq "NULL"}
}

proc clock_nets {port} {
    set block [ord::get_db_block]
    set trunk {}
    set leaves {}
    set todo [list [[$block findBTerm $port] getNet]]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[clock_sink $iterm]} {
                incr sinks
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend todo [$output getNet]
                }
            }
        }
        if {$sinks} {
            lappend leaves $net
        } else {
            lappend trunk $net
        }
    }
    list $trunk $leaves
}

# Trunks go to the upper layers by the router's clock layer range, which covers the nets that
# reach no register or macro clock pin. Leaves are held to their own layers net by net.
proc assign_clock_layers {port} {
    global rules_trunk_layers rules_leaf_layers
    lassign [clock_nets $port] trunk leaves
    set_routing_layers -clock [lindex $rules_trunk_layers 0]-[lindex $rules_trunk_layers end]
    set_net_layers [lindex $rules_trunk_layers 0]-[lindex $rules_trunk_layers end] [get_nets [lmap net $trunk { $net getName }]]
    set_net_layers [lindex $rules_leaf_layers 0]-[lindex $rules_leaf_layers end] [get_nets [lmap net $leaves { $net getName }]]
    puts "clock nets of $port: [llength $trunk] trunk, [llength $leaves] leaf"
}

# Wire of each clock net class by layer, from the routed wires. A trunk segment below the trunk
# layers, or a leaf segment off the leaf layers, counts as pin access only if it lies wholly
# within reach of a pin of its own net. Returns the count of segments that break the rule.
proc report_clock_layers {port file} {
    global rules_trunk_layers rules_leaf_layers pin_access_reach
    lassign [clock_nets $port] trunk leaves
    set reach [ord::microns_to_dbu $pin_access_reach]
    set unit [expr {double([ord::microns_to_dbu 1.0])}]
    set report [open $file w]
    set faults 0
    foreach class {trunk leaf} nets [list $trunk $leaves] {
        set lengths {}
        set access 0
        set stray {}
        foreach net $nets {
            set wire [$net getWire]
            if {$wire eq "NULL"} {
                lappend stray "[$net getName] has no routed wire"
                continue
            }
            set pins [lmap iterm [$net getITerms] { $iterm getBBox }]
            foreach bterm [$net getBTerms] {
                foreach pin [$bterm getBPins] {
                    lappend pins {*}[$pin getBoxes]
                }
            }
            set shapes [odb::dbWireShapeItr]
            set shape [odb::dbShape]
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} continue
                set layer [[$shape getTechLayer] getName]
                set box [$shape getBox]
                set length [expr {max([$box dx], [$box dy])}]
                if {![dict exists $lengths $layer]} {
                    dict set lengths $layer 0
                }
                dict incr lengths $layer $length
                set allowed [expr {$class eq "trunk" ? $rules_trunk_layers : $rules_leaf_layers}]
                if {$layer in $allowed} continue
                set beyond Inf
                foreach pin $pins {
                    set out [expr {max(0, [$pin xMin] - [$box xMin], [$box xMax] - [$pin xMax], [$pin yMin] - [$box yMin], [$box yMax] - [$pin yMax])}]
                    set beyond [expr {min($beyond, $out)}]
                }
                if {$beyond <= $reach} {
                    incr access
                } else {
                    lappend stray [format "%s %s %.2f um long, reaching %.2f um beyond its nearest pin, at (%.2f, %.2f)" [$net getName] $layer \
                        [expr {$length / $unit}] [expr {$beyond / $unit}] [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}]]
                }
            }
        }
        puts $report "$class nets [llength $nets]"
        foreach layer [lsort [dict keys $lengths]] {
            puts $report [format "  %-10s %10.1f um" $layer [expr {[dict get $lengths $layer] / $unit}]]
        }
        puts $report "$class segments off their layers wholly within $pin_access_reach um of a pin (pin access): $access"
        puts $report "$class wiring outside its rule: [llength $stray]"
        foreach line $stray {
            puts $report "  $line"
        }
        incr faults [llength $stray]
    }
    close $report
    return $faults
}

# Latest and earliest arrival at the registers' clock pins in the scenes loaded, OCV derates
# included, and the macros' clock pins beside them.
proc report_tree_latency {file} {
    global macro_masters
    set late {}
    set early {}
    set macros {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set arrival [get_property $pin arrival_max_rise]
        if {[get_property [get_property $pin instance] ref_name] in $macro_masters} {
            lappend macros [format "%s %.3f" [get_full_name $pin] $arrival]
            continue
        }
        lappend late $arrival
        lappend early [get_property $pin arrival_min_rise]
    }
    set late [lsort -real $late]
    set report [open $file a]
    puts $report [format "register clock pins %d" [llength $late]]
    puts $report [format "latest arrival %.3f to %.3f ns, skew %.3f ns, mean %.3f ns" [lindex $late 0] [lindex $late end] \
        [expr {[lindex $late end] - [lindex $late 0]}] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
    puts $report [format "earliest arrival from %.3f ns" [tcl::mathfunc::min {*}$early]]
    foreach macro $macros {
        puts $report "macro clock pin $macro ns"
    }
    close $report
}
