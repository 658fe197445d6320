set input 3_3_detail_place
source flow/setup.tcl
source flow/clock_nets.tcl
read_sdc $sdc_func

set block [ord::get_db_block]
set site [ord::microns_to_dbu 0.48]
set row [ord::microns_to_dbu 3.78]

proc loads {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

# The read registers of each macro stand under its data pins, fed straight from them. The buffers
# that placement repair put on the data pins would otherwise hold the registers away from it.
set shared_buffers {}
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach macro $macros {
    set edge [expr {[[$macro getBBox] yMin] - [ord::microns_to_dbu $macro_halo]}]
    set count 0
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set data [$iterm getNet]
        set buffers {}
        set net $data
        while {[llength [set load [loads $net]]] == 1} {
            set buffer [[lindex $load 0] getInst]
            if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} break
            lappend buffers $buffer
            set net [[$buffer findITerm X] getNet]
        }
        if {[llength $load] != 1 || [[[lindex $load 0] getInst] findITerm SCD] eq "NULL" || [[[lindex $load 0] getMTerm] getName] ne "D"} {
            error "[$macro getName]/[[$iterm getMTerm] getName] feeds no single read register"
        }
        set register [[lindex $load 0] getInst]
        foreach buffer $buffers {
            set output [[$buffer findITerm X] getNet]
            odb::dbInst_destroy $buffer
            if {[llength [$output getITerms]] == 1} {
                odb::dbNet_destroy $output
            }
        }
        [$register findITerm D] connect $data
        set pin [[$iterm getBBox] xMin]
        set width [[$register getMaster] getWidth]
        set x [expr {($pin - $width / 2) / $site * $site}]
        set y [expr {$edge - (2 + $count % 2) * $row}]
        $register setLocation $x $y
        incr count
    }

    # The macro's last buffer drives its clock pins and the gates of its read registers, so that
    # the tree balances the read registers against the rest through their gate.
    set clock [[$macro findITerm A_CLK] getNet]
    set pin [[$macro findITerm A_CLK] getBBox]
    set shared [odb::dbNet_create $block "[$macro getName]_clock"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_macro_buffer] "[$macro getName]_clock_buffer"]
    foreach load [loads $clock] {
        set gate [$load getInst]
        if {![[$gate getMaster] isBlock] && [[$gate getMaster] findMTerm GCLK] eq "NULL"} {
            error "[$gate getName] on the clock of [$macro getName] is neither the macro nor a clock gate"
        }
        $load disconnect
        $load connect $shared
        if {$gate ne $macro} {
            $gate setLocation [expr {[$pin xMin] / $site * $site}] [expr {$edge - 3 * $row}]
        }
    }
    [$buffer findITerm A] connect $clock
    [$buffer findITerm X] connect $shared
    $buffer setLocation [expr {[$pin xMin] / $site * $site}] [expr {$edge - 2 * $row}]
    $buffer setPlacementStatus PLACED
    set_dont_touch [$buffer getName]
    lappend shared_buffers $macro $buffer
    puts "[$macro getName]: $count read registers at the macro, clock through [$buffer getName]"
}
detailed_placement

# tree
set_cts_config -sink_clustering_size $clock_fanout -buf_list $clock_buffers -root_buf $clock_root_buffer
build_clock_trees $clock_fanout $clock_max_skew

# The tree puts delay buffers between the shared buffer and the macro, since it counts the macro's
# own clock latency. They go, so that the macro hangs on the shared buffer itself and reads early
# against its registers, which leaves the read path the time that the buffers took.
foreach {macro buffer} $shared_buffers {
    set shared [[$buffer findITerm X] getNet]
    foreach name {A_CLK A_BIST_CLK} {
        set pin [$macro findITerm $name]
        set old [$pin getNet]
        if {$old eq $shared} continue
        $pin disconnect
        $pin connect $shared
        while {[llength [loads $old]] == 0 && [$old getBTerms] eq ""} {
            set driver [lindex [lmap iterm [$old getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
            if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
            set next [[[$driver getInst] findITerm A] getNet]
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $old
            set old $next
        }
    }
    puts "[$macro getName] on [$shared getName]: [llength [loads $shared]] loads"
}
detailed_placement
check_placement -verbose
assign_clock_layers $clock_port

# Later stages must neither resize nor remove the cells of the tree.
lassign [clock_nets $clock_port] trunk leaves
foreach net [concat $trunk $leaves] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        [$driver getInst] setDoNotTouch 1
    }
}

# reports, with the port budgets counted from the tree
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
report_cts -out_file $build/4_1_clock_tree.txt
report_tree_latency $build/4_1_clock_tree.txt
source flow/corners.tcl
report_clock_latency -digits 3 >> $build/4_1_clock_tree.txt
report_clock_skew -digits 3 >> $build/4_1_clock_tree.txt
report_clock_skew -hold -digits 3 >> $build/4_1_clock_tree.txt
report_worst_slack -max -digits 3 >> $build/4_1_clock_tree.txt
report_worst_slack -min -digits 3 >> $build/4_1_clock_tree.txt
report_tns -digits 3 >> $build/4_1_clock_tree.txt
report_check_types -max_fanout -max_slew -max_capacitance -violators >> $build/4_1_clock_tree.txt
report_design_area

write_db $build/4_1_clock_tree.odb
write_verilog $build/4_1_clock_tree.v
