set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set stage $::env(STAGE)
source flow/$level.tcl

# views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach master $macro_masters {
    if {[file exists $platform/$master.lef]} {
        read_lef $platform/$master.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
}
foreach view $block_lefs {
    read_lef $view
}
read_def $build/$stage.def
set block [ord::get_db_block]

# extent of a list of instances, in microns
proc extent {insts} {
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]])}]
        set y0 [expr {min($y0, [ord::dbu_to_microns [$box yMin]])}]
        set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]])}]
        set y1 [expr {max($y1, [ord::dbu_to_microns [$box yMax]])}]
    }
    return [list $x0 $y0 $x1 $y1]
}

# A port's buffer is the only cell on the port's net besides its antenna diodes, and the root
# buffer of adc_clk is found the same way on the clock's net.
proc port_cell {net diode} {
    set cells {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[[$inst getMaster] getName] ne $diode} {
            lappend cells $inst
        }
    }
    if {[llength $cells] != 1} {
        error "net [$net getName] has [llength $cells] cells besides diodes: [lmap inst $cells {$inst getName}]"
    }
    return [lindex $cells 0]
}

# spares, port buffers and the ADC clock root
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    }
}
if {![llength $spares]} {
    error "no spare cell in $build/$stage.def"
}
set port_buffers {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ne "SIGNAL" || [$term getName] in [list $clock_port $adc_clock_port]} {
        continue
    }
    lappend port_buffers [port_cell [$term getNet] $diode_master]
}
set clock_root [port_cell [$block findNet $adc_clock_port] $diode_master]
puts "spare cells [llength $spares], port buffers [llength $port_buffers], adc_clk root [$clock_root getName]"

# partitions and the channel between the two partitions of each side
set die [$block getDieArea]
lassign [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] die_x0 die_y0 die_x1 die_y1
set middle_x [expr {$die_x1 / 2}]
set middle_y [expr {$die_y1 / 2}]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $block_master} {
        lappend partitions $inst
    }
}
set channels [dict create west [list 0 $die_y1] east [list 0 $die_y1]]
foreach inst $partitions {
    lassign [extent [list $inst]] x0 y0 x1 y1
    set side [expr {$x1 <= $middle_x ? "west" : "east"}]
    lassign [dict get $channels $side] channel_y0 channel_y1
    if {$y1 <= $middle_y} {
        set channel_y0 [expr {max($channel_y0, $y1)}]
    } else {
        set channel_y1 [expr {min($channel_y1, $y0)}]
    }
    dict set channels $side [list $channel_y0 $channel_y1]
}

# display: no supply nets, fill, obstructions, instance pins or names
gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Blockages/*" visible false

# Signal wires are drawn in dark colours, so that the highlights stay readable over the hub's wiring.
foreach {layer color} {
    Metal1 #404040 Metal2 #2e4466 Metal3 #2e5a3e Metal4 #66552e Metal5 #552e66 TopMetal1 #2e6262 TopMetal2 #62622e
} {
    gui::set_display_controls "Layers/$layer" color $color
}

# highlights: spares red, port buffers cyan, the ADC clock root yellow
foreach inst $spares {
    gui::highlight_inst [$inst getName] 4
}
foreach inst $port_buffers {
    gui::highlight_inst [$inst getName] 2
}
gui::highlight_inst [$clock_root getName] 1

# A ring marks every cell, since a cell is a pixel or two wide on the whole die.
foreach insts [list $spares $port_buffers [list $clock_root]] color {red cyan yellow} {
    foreach inst $insts {
        lassign [extent [list $inst]] x0 y0 x1 y1
        gui::add_label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] "\u25cb" center $color 16
    }
}
foreach inst $partitions {
    lassign [extent [list $inst]] x0 y0 x1 y1
    gui::add_label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [$inst getName] center white 28
}

# The area reaches past the die so that the rings of the cells at its edges are whole.
set ring_margin 20.0
save_image -area [list [expr {$die_x0 - $ring_margin}] [expr {$die_y0 - $ring_margin}] [expr {$die_x1 + $ring_margin}] [expr {$die_y1 + $ring_margin}]] \
    -width 1600 $::env(PICTURE)

# In the pin ends every wire is grey and the region's fill is off, since the three marks must
# stand out from the host streams' dense wiring.
gui::set_display_controls "Misc/Regions" visible false
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    gui::set_display_controls "Layers/$layer" color #4c4c4c
}
gui::highlight_net $adc_clock_port 1

# pin ends of the west and east channels, from just outside the die edge to this reach inside it
set zoom_reach 250.0
set zoom_margin 8.0
foreach side {west east} variable {PICTURE_WEST PICTURE_EAST} {
    if {![info exists ::env($variable)]} {
        continue
    }
    gui::clear_labels
    lassign [dict get $channels $side] channel_y0 channel_y1
    set zoom_y0 [expr {$channel_y0 - $zoom_margin}]
    set zoom_y1 [expr {$channel_y1 + $zoom_margin}]

    # Partition names stand at the window's inner end, clear of the pin-end region.
    if {$side eq "west"} {
        set zoom_x0 [expr {$die_x0 - 1}]
        set zoom_x1 [expr {$die_x0 + $zoom_reach}]
        set label_x [expr {$zoom_x1 - 5}]
        set label_anchor right
    } else {
        set zoom_x0 [expr {$die_x1 - $zoom_reach}]
        set zoom_x1 [expr {$die_x1 + 1}]
        set label_x [expr {$zoom_x0 + 5}]
        set label_anchor left
    }

    lassign [extent [list $clock_root]] x0 y0 x1 y1
    if {$x0 >= $zoom_x0 && $x1 <= $zoom_x1} {
        gui::add_label [expr {($x0 + $x1) / 2}] [expr {$channel_y0 - 0.5}] "[$clock_root getName] ([[$clock_root getMaster] getName])" "top center" yellow 18
    }

    foreach inst $partitions {
        lassign [extent [list $inst]] x0 y0 x1 y1
        if {$x0 >= $zoom_x1 || $x1 <= $zoom_x0 || $y0 >= $zoom_y1 || $y1 <= $zoom_y0} {
            continue
        }
        if {$y0 >= $channel_y1} {
            gui::add_label $label_x [expr {$y0 + 0.5}] [$inst getName] "bottom $label_anchor" white 18
        } else {
            gui::add_label $label_x [expr {$y1 - 0.5}] [$inst getName] "top $label_anchor" white 18
        }
    }

    save_image -area [list $zoom_x0 $zoom_y0 $zoom_x1 $zoom_y1] -width 1600 $::env($variable)
}

# buffers and inverters fanning out from a net
proc tree_cells {net} {
    set cells {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || $inst in $cells} continue
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend todo [$output getNet]
                }
            }
        }
    }
    return $cells
}

# scan_en and core reset trees: green and magenta, without the spares' and port buffers' marks
if {[info exists ::env(PICTURE_TREES)]} {
    set scan_tree [tree_cells [$block findNet scan_en]]
    set sync [$block findInst {u_core_reset.u_sync.q$_DFF_PN0_}]
    if {$sync eq "NULL"} {
        error "no core reset synchronizer in $build/$stage.def"
    }
    set mux [lmap term [[[$sync findITerm Q] getNet] getITerms] {
        if {[$term isInputSignal] && [string match sg13g2_mux2_* [[[$term getInst] getMaster] getName]]} { $term getInst } else continue
    }]
    if {[llength $mux] != 1} {
        error "the synchronizer drives [llength $mux] scan_mode muxes"
    }
    set reset_tree [concat $mux [tree_cells [[[lindex $mux 0] findITerm X] getNet]]]
    puts "scan_en tree [llength $scan_tree] cells, core reset tree [llength $reset_tree] cells"
    gui::clear_highlights -1
    gui::clear_labels
    foreach insts [list $scan_tree $reset_tree] group {3 5} color {lime magenta} {
        foreach inst $insts {
            gui::highlight_inst [$inst getName] $group
            lassign [extent [list $inst]] x0 y0 x1 y1
            gui::add_label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] "\u25cb" center $color 12
        }
    }
    foreach inst $partitions {
        lassign [extent [list $inst]] x0 y0 x1 y1
        gui::add_label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [$inst getName] center white 28
    }
    gui::set_display_controls "Misc/Regions" visible true
    foreach {layer color} {
        Metal1 #404040 Metal2 #2e4466 Metal3 #2e5a3e Metal4 #66552e Metal5 #552e66 TopMetal1 #2e6262 TopMetal2 #62622e
    } {
        gui::set_display_controls "Layers/$layer" color $color
    }
    save_image -area [list [expr {$die_x0 - $ring_margin}] [expr {$die_y0 - $ring_margin}] [expr {$die_x1 + $ring_margin}] [expr {$die_y1 + $ring_margin}]] \
        -width 1600 $::env(PICTURE_TREES)
}
