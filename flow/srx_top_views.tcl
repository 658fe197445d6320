set corner $::env(CORNER)
set views $::env(VIEW_DIR)
set build $::env(BUILD_DIR)
source flow/srx_chan.tcl

# One corner in this session. With several loaded, a view takes the slow corner's
# clock-to-output at every corner and hides hold misses at the top.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$macro_corner.lib
}
read_db $::env(VIEW_SOURCE)

# wire values from the kit's table, as in the flow
set table [open $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/config.tcl]
foreach line [split [read $table] \n] {
    if {[regexp {^dict set ::env\(LAYERS_RC\) "\*" (\S+) (res|cap) (\S+)} $line -> layer kind value]} {
        set_layer_rc -layer $layer [expr {$kind eq "res" ? "-resistance" : "-capacitance"}] $value
    } elseif {[regexp {^dict set ::env\(VIAS_R\) "\*" (\S+) res (\S+)} $line -> via value]} {
        set_layer_rc -via $via -resistance $value
    }
}
close $table
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}

# The partition's constraints without input drivers and derates: the model would count the
# driver into every arc, and the top derates the partition's arcs itself.
set source [open $sdc_func]
set kept {}
foreach line [split [read $source] \n] {
    if {[regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} continue
    lappend kept $line
}
close $source
set sdc $views/srx_chan_$corner.sdc
set copy [open $sdc w]
puts $copy [join $kept \n]
close $copy
read_sdc $sdc

# before the partition's clock tree the view takes ideal clocks
if {$::env(CLOCK_TREE)} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
write_timing_model -library_name srx_chan_$corner -cell_name srx_chan $views/srx_chan_$corner.lib

# The abstract blocks every layer that the partition routes or powers on, pins aside, so that
# no top wire enters it before it is routed.
if {$corner eq "slow"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        set layer [[ord::get_db_tech] findLayer $name]
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $views/srx_chan.lef
}
