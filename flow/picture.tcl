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
if {[info exists block_lefs]} {
    foreach view $block_lefs {
        read_lef $view
    }
}
read_def $build/$stage.def

save_image -resolution 6 $::env(PICTURE)
