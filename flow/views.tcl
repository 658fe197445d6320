set corner $::env(CORNER)
set views $::env(VIEW_DIR)
set build $::env(BUILD_DIR)
source flow/srx_chan.tcl

# One corner in this session. With several loaded, a view takes the slow corner's
# clock-to-output at every corner.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$macro_corner.lib
}
read_db $build/6_final.odb
source $build/rules.tcl

# The constraints without input drivers and derates: the model would count the slow driver
# into every arc, and the top derates the partition's arcs itself.
set source [open $sdc_func]
set kept {}
foreach line [split [read $source] \n] {
    if {[regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} continue
    lappend kept $line
}
close $source
set sdc $build/views_$corner.sdc
set copy [open $sdc w]
puts $copy [join $kept \n]
close $copy

set ::clock_tree_built 1
read_sdc $sdc
read_spef $build/6_final_$corner.spef
write_timing_model -library_name srx_chan_$corner -cell_name srx_chan $views/srx_chan_$corner.lib
# The abstract blocks every layer that the partition routes or powers on, pins aside. On Metal5
# it leaves the chip's reserved tracks open, with the spacing that a wire on them needs from a
# shape of the strips' width, so that the abstract claims none of them.
if {$corner eq "slow"} {
    set whole $views/srx_chan_whole.lef
    write_abstract_lef -bloat_occupied_layers $whole
    set die [[ord::get_db_block] getDieArea]
    set left [ord::dbu_to_microns [$die xMin]]
    set right [ord::dbu_to_microns [$die xMax]]
    set bottom [ord::dbu_to_microns [$die yMin]]
    set top [ord::dbu_to_microns [$die yMax]]
    set strips {}
    for {set track $rules_reserved_offset} {$track < $top} {set track [expr {$track + $rules_reserved_period}]} {
        set low [expr {max($bottom, $track + $rules_keepout_wide)}]
        set high [expr {min($top, $track + $rules_reserved_period - $rules_keepout_wide)}]
        if {$high > $low} {
            lappend strips [format "        RECT %.3f %.3f %.3f %.3f ;" $left $low $right $high]
        }
    }
    set source [open $whole]
    set lines [split [read $source] \n]
    close $source
    set written {}
    set obstruction 0
    set skip 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set obstruction 1
        } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
            set obstruction 0
        }
        if {$obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set skip [expr {$layer eq $rules_reserved_layer}]
            lappend written $line
            if {$skip} {
                lappend written {*}$strips
            }
            continue
        }
        if {$skip && [regexp {^\s*(RECT|POLYGON)\M} $line]} continue
        set skip 0
        lappend written $line
    }
    if {[llength $strips] == 0 || [lsearch -regexp $written "LAYER $rules_reserved_layer"] < 0} {
        error "the abstract has no $rules_reserved_layer obstruction to split"
    }
    set lef [open $views/srx_chan.lef w]
    puts -nonewline $lef [join $written \n]
    close $lef
    file delete $whole
}
