set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_names {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $corner_names $corner] cell_corner macro_corner

# libraries, with each partition as its timing model of this corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $::env(LEVEL_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${master}_$macro_corner.lib
}
foreach model $::env(LEVEL_MODELS) {
    read_liberty [string map [list @CORNER@ $corner] $model]
}

read_verilog $::env(LEVEL_NETLIST)
link_design $::env(LEVEL_TOP)

set spef [string map [list @CORNER@ $corner] $::env(LEVEL_SPEF)]
if {![file exists $spef]} {
    error "no SPEF at $spef"
}
read_spef $spef
set parasitics $spef

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
