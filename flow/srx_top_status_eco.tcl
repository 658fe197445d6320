set input 0_start
source flow/setup.tcl
source flow/srx_top_clock_nets.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
source flow/srx_top_corners.tcl

# CAPTURE_CTRL into the period status record: the register of word 0 bit 24 takes the setting's
# register output in place of its constant
set block [ord::get_db_block]
set record [$block findInst {u_sequencer.status_words[24]$_DFF_P_}]
set setting [$block findNet {u_sequencer.capture_ctrl}]
if {$record eq "NULL" || $setting eq "NULL"} {
    error "the record's register or the setting's net is missing"
}
set data [$record findITerm D]
set constant [$data getNet]
set tie [[lindex [lmap iterm [$constant getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getInst]
puts "[$record getName]/D from [$constant getName] ([$tie getName], [[$tie getMaster] getName]) to [$setting getName]"
$data disconnect
$data connect $setting

# New Via4 cuts are kept out of the box around the setting's net by obstructions, with holes
# round the cuts already there, and taken out again after the route. The router may still move
# the net's own cut into a neighbour's hole and reroute that neighbour (signoff/srx_top_eco.toml).
set pins [lmap iterm [$setting getITerms] { [$iterm getInst] getBBox }]
set margin [ord::microns_to_dbu 60]
set xs [concat {*}[lmap box $pins { list [$box xMin] [$box xMax] }]]
set ys [concat {*}[lmap box $pins { list [$box yMin] [$box yMax] }]]
set x1 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
set y1 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
set x2 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
set y2 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
set keepout_layer [[ord::get_db_tech] findLayer Via4]
set keepouts {}
puts [exec python3 flow/eco_keepout.py --def $::env(START_DEF) --layer Via4 \
    --box [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2] \
    --out $build/5_4_keepouts.tcl]
source $build/5_4_keepouts.tcl

# The router's own antenna cure may place diodes, which are base-layer cells, so it is left out,
# and a violation stops the stage.
set_net_layers Metal2-Metal4 [get_nets [$constant getName]]
detailed_route -output_drc $build/5_4_route_drc.rpt -or_seed $route_seed -verbose 1 -no_timing -skip_antennas
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# checks as after routing
detailed_route -check_only -output_drc $build/5_4_route_check.rpt
set faults [wiring_faults]
set antennas [check_antennas -report_file $build/5_4_antenna.txt]
puts "wiring faults $faults, antenna violations $antennas"
if {$faults || $antennas} {
    error "$faults wiring faults and $antennas antenna violations after the change's route"
}

# The final stage reads the fill stage's database. The change adds no cell, so the fill of the
# start layout stays.
write_db $build/5_5_fill.odb
