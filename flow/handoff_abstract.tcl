set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set out $::env(HANDOFF_LEVEL_DIR)
source flow/$level.tcl

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_db $build/6_final.odb
source $build/rules.tcl

# netlists, with and without the physical-only cells
write_verilog -include_pwr_gnd $out/${design}_physical.v
write_verilog -remove_cells [concat $fill_masters $diode_master] $out/$design.v

# The abstract blocks every layer that the level routes or powers on, pins aside. On Metal5 it
# leaves the chip's reserved tracks open. The strips between them are wide shapes, so they keep
# the wide-metal spacing from a wire on a reserved track, as the straps inside them do.
file mkdir $out/work
set whole $out/work/${design}_whole.lef
write_abstract_lef -bloat_occupied_layers $whole
set die [[ord::get_db_block] getDieArea]
set left [ord::dbu_to_microns [$die xMin]]
set right [ord::dbu_to_microns [$die xMax]]
set bottom [ord::dbu_to_microns [$die yMin]]
set top [ord::dbu_to_microns [$die yMax]]
set strips {}
for {set track [expr {$bottom + $rules_reserved_offset}]} {$track < $top} {set track [expr {$track + $rules_reserved_period}]} {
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
set lef [open $out/$design.lef w]
puts -nonewline $lef [join $written \n]
close $lef
