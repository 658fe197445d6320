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

# cells that each ECO added, from its record
proc added_cells {path block def} {
    set record [open $path]
    set cells {}
    set adding 0
    set count -1
    foreach line [split [read $record] \n] {
        regexp {^cells_added (\d+)$} $line -> count
        if {[regexp {^(\S.*):$} $line -> section]} {
            set adding [expr {$section eq "added"}]
        } elseif {$adding && [regexp {^  (\S+) \S+$} $line -> name]} {
            lappend cells $name
        }
    }
    close $record
    if {![llength $cells] || [llength $cells] != $count} {
        error "$path lists [llength $cells] added cells against cells_added $count"
    }
    set missing {}
    foreach name $cells {
        if {[$block findInst $name] eq "NULL"} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] of [llength $cells] added cells of $path are not in $def: $missing"
    }
    return $cells
}
set eco_cells [added_cells $::env(ECO_RECORD) $block $build/$stage.def]
set reset_cells [added_cells $::env(ECO_RECORD_RESET) $block $build/$stage.def]

# the reset buffer, the reset nets on either side of it and the ADC clock beside them
set reset_buffer eco_adc_reset_input
set west_nets {adc_rst_n eco_adc_reset_input_net adc_clk}
if {[$block findInst $reset_buffer] eq "NULL"} {
    error "no cell $reset_buffer in $build/$stage.def"
}
foreach name $west_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "no routed net $name in $build/$stage.def"
    }
}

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

# Extent of a net's wire inside an area, with the last x that the wire reaches anywhere, so that
# a label can follow a wire out of the window.
proc net_extent {block name x0 y0 x1 y1} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [[$block findNet $name] getWire]
    set box {Inf Inf -Inf -Inf}
    set reach -Inf
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op != $odb::dbWireDecoder_POINT} {
            continue
        }
        lassign [lmap value [$decoder getPoint] {ord::dbu_to_microns $value}] x y
        set reach [expr {max($reach, $x)}]
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            lassign $box bx0 by0 bx1 by1
            set box [list [expr {min($bx0, $x)}] [expr {min($by0, $y)}] [expr {max($bx1, $x)}] [expr {max($by1, $y)}]]
        }
    }
    return [concat $box $reach]
}

# partitions, macros and the capture logic, found by master and name
set die [$block getDieArea]
set die_box [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set middle_x [expr {[lindex $die_box 2] / 2}]
set middle_y [expr {[lindex $die_box 3] / 2}]
set partitions {}
set macros {}
set capture {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $block_master} {
        lappend partitions $inst
    } elseif {$master in $macro_masters} {
        lappend macros $inst
    } elseif {[string match u_capture.* [$inst getName]] && [$inst getName] ni [concat $eco_cells $reset_cells]} {
        lappend capture $inst
    }
}
if {![llength $capture]} {
    error "no cell of u_capture in $build/$stage.def"
}

# The center column lies between the partitions' inner edges, and its hub band between the two
# macro rows nearest mid-height.
set column_x0 0
set column_x1 [lindex $die_box 2]
foreach inst $partitions {
    lassign [extent [list $inst]] x0 y0 x1 y1
    if {$x1 <= $middle_x} {
        set column_x0 [expr {max($column_x0, $x1)}]
    } else {
        set column_x1 [expr {min($column_x1, $x0)}]
    }
}
set band_y0 0
set band_y1 [lindex $die_box 3]
foreach inst $macros {
    lassign [extent [list $inst]] x0 y0 x1 y1
    if {$y1 <= $middle_y} {
        set band_y0 [expr {max($band_y0, $y1)}]
    } else {
        set band_y1 [expr {min($band_y1, $y0)}]
    }
}

# The west channel lies between the two west partitions.
set channel_y0 0
set channel_y1 [lindex $die_box 3]
foreach inst $partitions {
    lassign [extent [list $inst]] x0 y0 x1 y1
    if {$x1 > $middle_x} {
        continue
    }
    if {$y1 <= $middle_y} {
        set channel_y0 [expr {max($channel_y0, $y1)}]
    } else {
        set channel_y1 [expr {min($channel_y1, $y0)}]
    }
}

# display: no supply nets, fill, obstructions, reserved tracks, instance pins or names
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

# highlights: capture logic yellow, each ECO's cells and the nets that they drive red (release 1.2)
# or cyan (release 1.3)
proc highlight_cells {block names group} {
    foreach name $names {
        gui::highlight_inst $name $group
        foreach term [[$block findInst $name] getITerms] {
            set net [$term getNet]
            if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                gui::highlight_net [$net getName] $group
            }
        }
    }
}
foreach inst $capture {
    gui::highlight_inst [$inst getName] 1
}
highlight_cells $block $eco_cells 4
highlight_cells $block $reset_cells 2

# A ring marks every ECO cell, since a cell is a pixel or two wide on the whole die.
foreach name $eco_cells {
    lassign [extent [list [$block findInst $name]]] x0 y0 x1 y1
    gui::add_label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] "\u25cb" center red 16
}
foreach name $reset_cells {
    lassign [extent [list [$block findInst $name]]] x0 y0 x1 y1
    gui::add_label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] "\u25cb" center cyan 16
}

# labels
foreach inst $partitions {
    lassign [extent [list $inst]] x0 y0 x1 y1
    gui::add_label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [$inst getName] center white 28
}
lassign [extent $capture] capture_x0 capture_y0 capture_x1 capture_y1
lassign [extent [lmap name $eco_cells {$block findInst $name}]] eco_x0 eco_y0 eco_x1 eco_y1
gui::add_label $capture_x0 [expr {$capture_y1 + 10}] "capture logic" "bottom left" yellow 24 capture_label
gui::add_label [expr {($eco_x0 + $eco_x1) / 2}] [expr {$eco_y0 - 30}] "release 1.2 ECO, [llength $eco_cells] cells" "top center" red 24 eco_label
lassign [extent [lmap name $reset_cells {$block findInst $name}]] reset_x0 reset_y0 reset_x1 reset_y1
gui::add_label [expr {$reset_x0 + 20}] [expr {$reset_y1 + 40}] "release 1.3 ECO, [llength $reset_cells] cell[expr {[llength $reset_cells] > 1 ? "s" : ""}]" "bottom left" cyan 24 reset_label

# whole die
save_image -area $die_box -width 1600 $::env(PICTURE)

# hub band of the center column, cells only
if {[info exists ::env(PICTURE_CENTER)]} {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::delete_label capture_label
    gui::delete_label eco_label
    gui::delete_label reset_label
    gui::add_label $capture_x0 [expr {$capture_y1 - 20}] "capture logic (u_capture)" "top left" yellow 20
    gui::add_label [expr {$eco_x1 + 10}] [expr {($eco_y0 + $eco_y1) / 2}] "release 1.2 ECO cells" "left center" red 20
    set area [list [expr {$column_x0 - 30}] [expr {$band_y0 - 20}] [expr {$column_x1 + 30}] [expr {$band_y1 + 20}]]
    save_image -area $area -width 1600 $::env(PICTURE_CENTER)
}

# pin end of the west channel, with the reset buffer, both reset nets and the ADC clock
if {[info exists ::env(PICTURE_WEST)]} {
    gui::clear_labels
    gui::clear_highlights -1
    gui::set_display_controls "Shape Types/Routing/*" visible true
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
        gui::set_display_controls "Layers/$layer" color #282828
    }

    # The window spans the channel with a margin, from just outside the die edge to 60 um in.
    set area [list -1 [expr {$channel_y0 - 3}] 60 [expr {$channel_y1 + 3}]]
    lassign $area west_x0 west_y0 west_x1 west_y1

    set buffer [$block findInst $reset_buffer]
    gui::highlight_inst $reset_buffer 2
    lassign [extent [list $buffer]] x0 y0 x1 y1
    gui::add_label [expr {($x0 + $x1) / 2}] [expr {$y0 - 0.3}] "$reset_buffer ([[$buffer getMaster] getName])" "top center" cyan 18

    # A label stands above the net's highest wire in the window, at the window's edge when the
    # wire runs on beyond it.
    foreach name $west_nets group {0 3 1} color {green magenta yellow} {
        gui::highlight_net $name $group
        lassign [net_extent $block $name {*}$area] x0 y0 x1 y1 reach
        set label_x [expr {$reach > $west_x1 ? $west_x1 - 1 : $x1}]
        gui::add_label $label_x [expr {$y1 + 0.3}] $name "bottom right" $color 18
    }

    foreach inst $partitions {
        lassign [extent [list $inst]] x0 y0 x1 y1
        if {$x0 >= $west_x1 || $x1 <= $west_x0 || $y0 >= $west_y1 || $y1 <= $west_y0} {
            continue
        }
        if {$y0 >= $channel_y1} {
            gui::add_label [expr {$west_x1 / 2}] [expr {$y0 + 0.5}] [$inst getName] "bottom center" white 18
        } else {
            gui::add_label [expr {$west_x1 / 2}] [expr {$y1 - 0.5}] [$inst getName] "top center" white 18
        }
    }

    save_image -area $area -width 1600 $::env(PICTURE_WEST)
}
