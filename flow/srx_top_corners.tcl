# Fast corner beside the slow one that setup.tcl reads, the partitions by their view of each
# corner, so that hold is repaired where it is tightest and setup where it is slowest.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
read_liberty $build/views/srx_chan_fast.lib
define_scene slow -liberty [list sg13g2_stdcell_slow_1p08V_125C {*}[lmap master $macro_masters { string cat $master _slow_1p08V_125C }] srx_chan_slow]
define_scene fast -liberty [list sg13g2_stdcell_fast_1p32V_m40C {*}[lmap master $macro_masters { string cat $master _fast_1p32V_m55C }] srx_chan_fast]
