set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_names {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $corner_names $corner] cell_corner macro_corner

# libraries
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $::env(FLAT_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${master}_$macro_corner.lib
}

# layout views
foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}

# netlists, linked with the hierarchy kept so that each partition instance can take its own SPEF
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)
set partitions [get_cells -filter "is_hierarchical == 1 && ref_name =~ $::env(FLAT_BLOCK)*" *]
if {[llength $partitions] == 0} {
    error "no instance of $::env(FLAT_BLOCK) in $::env(FLAT_TOP)"
}
puts "partitions: [lmap partition $partitions { get_full_name $partition }]"

# Parasitics: the top's SPEF for the top's nets, then the partition's SPEF once under each
# instance path. A net that crosses a partition pin takes its wire from both files.
set top_spef $::env(FLAT_TOP_SPEF)
set block_spef $::env(FLAT_BLOCK_SPEF)
set trial [expr {[info exists ::env(FLAT_TRIAL)] && $::env(FLAT_TRIAL)}]
set parasitics {}
set absent {}
if {[file exists $top_spef]} {
    read_spef $top_spef
    lappend parasitics $top_spef
} else {
    lappend absent $top_spef
}
if {[file exists $block_spef]} {
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $block_spef
    }
    lappend parasitics "$block_spef under [join [lmap partition $partitions { get_full_name $partition }] {, }]"
} else {
    lappend absent $block_spef
}

# A trial times what it has; a sign-off run stops on a missing SPEF.
if {[llength $absent] && !$trial} {
    error "no SPEF at [join $absent {, }]"
}
if {[llength $absent]} {
    set parasitics "none for [join $absent {, }] (trial)[expr {[llength $parasitics] ? ", read [join $parasitics {, }]" : ""}]"
} else {
    set parasitics [join $parasitics ", "]
}

# constraints, with the port budgets counted from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
    read_sdc $::env(FLAT_EXTRA_SDC)
}
set_propagated_clock [all_clocks]
