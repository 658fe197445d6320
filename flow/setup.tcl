set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level.tcl

# libraries, slow corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# hardened partitions, by their views
if {[info exists block_libs]} {
    foreach view $block_libs {
        read_liberty $view
    }
}

# cells that repair must not pick: latches, gates without test enable, three-state and physical cells
set_dont_use {
    sg13g2_dlhq_* sg13g2_dlhr* sg13g2_dllr* sg13g2_lgcp_* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# design
if {[info exists input]} {
    read_db $build/$input.odb
} else {
    # The open flow's platform LEFs, as sign-off reads them. It has no view of some SRAMs,
    # which then come from the kit.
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
    if {[info exists block_lefs]} {
        foreach view $block_lefs {
            read_lef $view
        }
    }
    read_verilog $build/1_synth.v
    link_design $design
}

source $build/rules.tcl

# wire values from the kit's table for LibreLane
set table [open $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/config.tcl]
set values 0
foreach line [split [read $table] \n] {
    if {[regexp {^dict set ::env\(LAYERS_RC\) "\*" (\S+) (res|cap) (\S+)} $line -> layer kind value]} {
        set_layer_rc -layer $layer [expr {$kind eq "res" ? "-resistance" : "-capacitance"}] $value
        incr values
    } elseif {[regexp {^dict set ::env\(VIAS_R\) "\*" (\S+) res (\S+)} $line -> via value]} {
        set_layer_rc -via $via -resistance $value
        incr values
    }
}
close $table
if {$values < 10} {
    error "the kit's wire table gave $values values"
}
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers $rules_trunk_layers

if {[info exists input]} {
    set_routing_layers -signal $signal_layers
}
