set input 5_2_antenna
source flow/setup.tcl
source flow/srx_top_clock_nets.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
foreach port [list $clock_port $adc_clock_port] {
    assign_clock_layers $port
}

# Trunks are routed first and held to their layers net by net, so that their pins are reached
# by short stacks while the rows are still open.
set trunk {}
foreach port [list $clock_port $adc_clock_port] {
    lappend trunk {*}[lmap net [lindex [clock_nets $port] 0] { $net getName }]
}
set_net_layers [lindex $rules_trunk_layers 0]-[lindex $rules_trunk_layers end] [get_nets $trunk]
detailed_route -output_drc $build/5_3_route_drc.rpt -or_seed $route_seed -verbose 1 -first_nets $trunk

# the router's own check, then wiring, antennas and the clock layers
detailed_route -check_only -output_drc $build/5_3_route_check.rpt
set faults [wiring_faults]
set antennas [check_antennas -report_file $build/5_3_antenna.txt]
set clock_faults 0
foreach port [list $clock_port $adc_clock_port] {
    incr clock_faults [report_clock_layers $port $build/5_3_clock_layers_$port.txt]
}
puts "wiring faults $faults, antenna violations $antennas, clock wires off their layers $clock_faults"

# A trunk net that the router took below its layers away from a pin is routed again, first, with
# the rest of the layout in place, for at most three rounds.
set round 0
while {$clock_faults && $round < 3} {
    incr round
    set stray {}
    foreach port [list $clock_port $adc_clock_port] {
        set report [open $build/5_3_clock_layers_$port.txt]
        foreach line [split [read $report] \n] {
            if {[regexp {^  (\S+) (Metal\d|TopMetal\d) [\d.]+ um long} $line -> name]} {
                lappend stray $name
            }
        }
        close $report
    }
    set stray [lsort -unique $stray]
    puts "round $round, routed again: $stray"
    global_route -start_incremental
    foreach name $stray {
        odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $build/5_3_route_drc_again.rpt -or_seed $route_seed -verbose 1 -first_nets $stray
    detailed_route -check_only -output_drc $build/5_3_route_check.rpt
    set faults [wiring_faults]
    set antennas [check_antennas -report_file $build/5_3_antenna.txt]
    set clock_faults 0
    foreach port [list $clock_port $adc_clock_port] {
        incr clock_faults [report_clock_layers $port $build/5_3_clock_layers_$port.txt]
    }
    puts "wiring faults $faults, antenna violations $antennas, clock wires off their layers $clock_faults"
}

# the route again from these wires, which closes what the partial routes left open
if {$round} {
    detailed_route -output_drc $build/5_3_route_drc_closed.rpt -or_seed $route_seed -verbose 1
    detailed_route -check_only -output_drc $build/5_3_route_check.rpt
    set faults [wiring_faults]
    set antennas [check_antennas -report_file $build/5_3_antenna.txt]
    set clock_faults 0
    foreach port [list $clock_port $adc_clock_port] {
        incr clock_faults [report_clock_layers $port $build/5_3_clock_layers_$port.txt]
    }
    puts "after closing: wiring faults $faults, antenna violations $antennas, clock wires off their layers $clock_faults"
}

# the database before extraction, which would drop the router's patches
write_db $build/5_3_detail_route.odb
if {$clock_faults} {
    error "$clock_faults clock wires off their layers, listed in $build/5_3_clock_layers_*.txt"
}
