set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set out $::env(HANDOFF_LEVEL_DIR)
set corner $::env(CORNER)
source flow/$level.tcl

# One corner in this session. With several loaded, a model takes the slow corner's
# clock-to-output at every corner.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$macro_corner.lib
}
foreach view [split [string trim [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]]] {
    read_liberty $view
}
read_db $build/6_final.odb

# The constraints without input drivers and derates: the model would count the slow driver
# into every arc, and the level above derates the model's arcs itself.
set source [open $sdc_func]
set kept {}
foreach line [split [read $source] \n] {
    if {[regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} continue
    lappend kept $line
}
close $source
file mkdir $out/work
set sdc $out/work/model_$corner.sdc
set copy [open $sdc w]
puts $copy [join $kept \n]
close $copy

set ::clock_tree_built 1
read_sdc $sdc
read_spef $build/6_final_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
