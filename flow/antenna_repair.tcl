set input 5_1_global_route
source flow/setup.tcl
source flow/clock_nets.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
assign_clock_layers $clock_port

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $diode_master]

# A diode beside the first cell behind every input. In the merged layout the top's wire joins
# the input net, and the partition's abstract carries no gate area for the top's check to count.
global_route -start_incremental
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    set load [lindex [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
    if {$load eq ""} {
        puts "input [$bterm getName] drives no gate and gets no diode"
        continue
    }
    set inst [odb::dbInst_create $block $diode "input_diode_$count"]
    $inst setLocation {*}[[$load getInst] getLocation]
    $inst setPlacementStatus PLACED
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $kept
    incr count
}
global_connect
detailed_placement
global_route -end_incremental
puts "input diodes: $count"

# diodes and bridges for the partition's own nets
repair_antennas $diode_master -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
check_antennas -report_file $build/5_2_antenna.txt

write_db $build/5_2_antenna.odb
