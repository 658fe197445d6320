set level $::env(LEVEL)
set build $::env(BUILD_DIR)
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
read_def $build/6_final.def
set block [ord::get_db_block]

# the changed nets and their cells, from the change's record
set record [open $::env(ECO_RECORD)]
set changed {}
set section ""
foreach line [split [read $record] \n] {
    if {[regexp {^(\S.*):$} $line -> section]} {
        continue
    }
    if {$section eq "rerouted, pins changed" && [regexp {^  (\S+)$} $line -> name]} {
        lappend changed $name
    }
}
close $record
set setting u_sequencer.capture_ctrl
# the DEF reader keeps the escapes of bus brackets in names
set register {u_sequencer.status_words\[24\]$_DFF_P_}
if {$setting ni $changed || [llength $changed] != 2} {
    error "$::env(ECO_RECORD) names [llength $changed] nets with changed pins: $changed"
}
set tie_net [lindex [lsearch -inline -all -not -exact $changed $setting] 0]
foreach name [list $register {u_sequencer.capture_ctrl$_DFFE_PP0P_}] {
    if {[$block findInst $name] eq "NULL"} {
        error "no cell $name in $build/6_final.def"
    }
}

# window: the pins of both nets with a margin
set x0 Inf
set y0 Inf
set x1 -Inf
set y1 -Inf
foreach name $changed {
    foreach term [[$block findNet $name] getITerms] {
        set box [[$term getInst] getBBox]
        set x0 [expr {min($x0, [ord::dbu_to_microns [$box xMin]])}]
        set y0 [expr {min($y0, [ord::dbu_to_microns [$box yMin]])}]
        set x1 [expr {max($x1, [ord::dbu_to_microns [$box xMax]])}]
        set y1 [expr {max($y1, [ord::dbu_to_microns [$box yMax]])}]
    }
}
set area [list [expr {$x0 - 25}] [expr {$y0 - 25}] [expr {$x1 + 25}] [expr {$y1 + 25}]]

# display: no supply nets, fill, obstructions or reserved tracks, other wires dark
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Blockages/*" visible false
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    gui::set_display_controls "Layers/$layer" color #303030
}

# CAPTURE_CTRL's net red with its register and the record's register, the tie net cyan
gui::highlight_net $setting 4
gui::highlight_net $tie_net 2
foreach name [list $register {u_sequencer.capture_ctrl$_DFFE_PP0P_}] color {red red} text {"status_words[24] (word 0 bit 24)" "capture_ctrl"} {
    gui::highlight_inst $name 4
    set box [[$block findInst $name] getBBox]
    set cx [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set cy [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    gui::add_label $cx $cy "\u25cb" center $color 28
    gui::add_label [expr {$cx + 4}] $cy $text "left center" white 16
}
set driver [lindex [lmap term [[$block findNet $tie_net] getITerms] { if {[$term isOutputSignal]} { $term getInst } else continue }] 0]
set box [$driver getBBox]
gui::add_label [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] "$tie_net ([$driver getName])" "bottom left" cyan 16

save_image -area $area -width 1400 $::env(PICTURE)
