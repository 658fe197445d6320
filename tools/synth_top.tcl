set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(THREADS)

# libraries, macros and the partition's timing view last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach view $::env(SYNTH_BLOCK_LIBS) {
    read_liberty $view
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef -tech $platform/sg13g2_tech.lef
read_lef -library $platform/sg13g2_stdcell.lef

# cells left to later steps or never used
set_dont_use {
    sg13g2_sdf* sg13g2_lgcp_* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The partition is hardened on its own and stays one instance, timed by its view.
set_reset_inputs $::env(SYNTH_RESETS)
set boxes {}
foreach box $::env(SYNTH_BLACKBOX) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_RTL)
link_design

# clock gates stay even where their enable is constant
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

file delete -force $out/stages
synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
write_netlist $out/1_synth.v
