source flow/clock_nets.tcl

# The top's walk differs at the partitions: a partition's clock pin leads into the partition's
# own tree, so the net to it is a trunk net, and the walk stops there.
proc clock_nets {port} {
    global block_master
    set block [ord::get_db_block]
    set trunk {}
    set leaves {}
    set todo [list [[$block findBTerm $port] getNet]]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[[$iterm getInst] getMaster] getName] eq $block_master} continue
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

# Latest arrivals at the top's own registers, the partitions' clock pins and the SRAMs' clock
# pins, of one clock, in the scenes loaded. A partition's registers follow its clock pin by the latency of its
# own tree, which its final report gives.
proc report_top_latency {clock file} {
    global macro_masters block_master
    set registers {}
    set partitions {}
    set macros {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
        set arrival [get_property $pin arrival_max_rise]
        set master [get_property [get_property $pin instance] ref_name]
        if {$master eq $block_master} {
            lappend partitions [format "%s %.3f" [get_full_name $pin] $arrival]
        } elseif {$master in $macro_masters} {
            lappend macros [format "%s %.3f" [get_full_name $pin] $arrival]
        } else {
            lappend registers $arrival
        }
    }
    set registers [lsort -real $registers]
    set count [llength $registers]
    set report [open $file a]
    puts $report [format "top register clock pins %d" $count]
    puts $report [format "top registers latest arrival %.3f to %.3f ns, mean %.3f ns, median %.3f ns" [lindex $registers 0] \
        [lindex $registers end] [expr {[tcl::mathop::+ {*}$registers] / $count}] [lindex $registers [expr {$count / 2}]]]
    puts $report [format "top registers 1st and 99th percentile %.3f and %.3f ns" [lindex $registers [expr {$count / 100}]] \
        [lindex $registers [expr {$count - 1 - $count / 100}]]]
    foreach line $partitions {
        puts $report "partition clock pin $line ns"
    }
    foreach line $macros {
        puts $report "macro clock pin $line ns"
    }
    close $report
}

# A cell that repair adds joins the fence of the cell that drives it, so a buffer behind a port's
# buffer would stay in its pin-end region and drive the channel's long wire in its place. Such
# cells leave the fences, for the legalizer to put them in the column. Port buffers, spares, the
# ADC clock's root buffer, which are all fixed, and antenna diodes stay.
proc clear_pin_end_fences {} {
    global diode_master
    set block [ord::get_db_block]
    set moved 0
    foreach group [$block getGroups] {
        if {![string match pin_end_* [$group getName]]} continue
        foreach inst [$group getInsts] {
            if {[$inst getPlacementStatus] eq "FIRM" || [[$inst getMaster] getName] eq $diode_master} continue
            $group removeInst $inst
            incr moved
        }
    }
    puts "cells moved out of the pin-end fences: $moved"
}
