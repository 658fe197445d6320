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

# cells that the ECO added, from its record
set record [open $::env(ECO_RECORD)]
set eco_cells {}
set adding 0
set count -1
foreach line [split [read $record] \n] {
    regexp {^cells_added (\d+)$} $line -> count
    if {[regexp {^(\S.*):$} $line -> section]} {
        set adding [expr {$section eq "added"}]
    } elseif {$adding && [regexp {^  (\S+) \S+$} $line -> name]} {
        lappend eco_cells $name
    }
}
close $record
if {![llength $eco_cells] || [llength $eco_cells] != $count} {
    error "$::env(ECO_RECORD) lists [llength $eco_cells] added cells against cells_added $count"
}
set missing {}
foreach name $eco_cells {
    if {[$block findInst $name] eq "NULL"} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "[llength $missing] of [llength $eco_cells] added cells are not in $build/$stage.def: $missing"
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
    } elseif {[string match u_capture.* [$inst getName]] && [$inst getName] ni $eco_cells} {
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

# highlights: capture logic yellow, ECO cells and the nets that they drive red
foreach inst $capture {
    gui::highlight_inst [$inst getName] 1
}
foreach name $eco_cells {
    gui::highlight_inst $name 4
    foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            gui::highlight_net [$net getName] 4
        }
    }
}

# A ring marks every ECO cell, since a cell is a pixel or two wide on the whole die.
foreach name $eco_cells {
    lassign [extent [list [$block findInst $name]]] x0 y0 x1 y1
    gui::add_label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] "\u25cb" center red 16
}

# labels
foreach inst $partitions {
    lassign [extent [list $inst]] x0 y0 x1 y1
    gui::add_label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [$inst getName] center white 28
}
lassign [extent $capture] capture_x0 capture_y0 capture_x1 capture_y1
lassign [extent [lmap name $eco_cells {$block findInst $name}]] eco_x0 eco_y0 eco_x1 eco_y1
gui::add_label $capture_x0 [expr {$capture_y1 + 10}] "capture logic" "bottom left" yellow 24 capture_label
gui::add_label [expr {($eco_x0 + $eco_x1) / 2}] [expr {$eco_y0 - 30}] "ECO, [llength $eco_cells] cells" "top center" red 24 eco_label

# whole die
save_image -area $die_box -width 1600 $::env(PICTURE)

# hub band of the center column, cells only
if {[info exists ::env(PICTURE_CENTER)]} {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::delete_label capture_label
    gui::delete_label eco_label
    gui::add_label $capture_x0 [expr {$capture_y1 - 20}] "capture logic (u_capture)" "top left" yellow 20
    gui::add_label [expr {$eco_x1 + 10}] [expr {($eco_y0 + $eco_y1) / 2}] "ECO cells" "left center" red 20
    set area [list [expr {$column_x0 - 30}] [expr {$band_y0 - 20}] [expr {$column_x1 + 30}] [expr {$band_y1 + 20}]]
    save_image -area $area -width 1600 $::env(PICTURE_CENTER)
}
