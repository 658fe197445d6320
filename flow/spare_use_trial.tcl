set input 6_final
source flow/setup.tcl
source flow/srx_top_clock_nets.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
source flow/srx_top_corners.tcl
set block [ord::get_db_block]
set report_file $::env(TRIAL_REPORT)

# The changed top with a spare buffer of the nearest group put between CAPTURE_CTRL's register and
# the record's register, routed as the change was. The trial shows that a metal-only change
# reaches a spare within Metal1 to Metal4; nothing of it is written back.
set record [$block findInst {u_sequencer.status_words[24]$_DFF_P_}]
set data [$record findITerm D]
set setting [$data getNet]
if {[$setting getName] ne "u_sequencer.capture_ctrl"} {
    error "[$record getName]/D is on [$setting getName], not on CAPTURE_CTRL's net"
}
lassign [$data getAvgXY] found x y
set chosen ""
set file [open $build/spare_cells.txt]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] group name master
    if {$master ne "sg13g2_buf_1"} continue
    set spare [$block findInst $name]
    lassign [[$spare findITerm A] getAvgXY] found sx sy
    set span [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$chosen eq "" || $span < $best} {
        set best $span
        set chosen $spare
        set chosen_group $group
    }
}
close $file
if {$chosen eq ""} {
    error "no spare sg13g2_buf_1 in $build/spare_cells.txt"
}
set input [$chosen findITerm A]
set output [$chosen findITerm X]
set tie [$input getNet]
if {[$output getNet] ne "NULL"} {
    error "[$chosen getName]/X is connected, so the spare is in use"
}

$input disconnect
$input connect $setting
$data disconnect
set branch [odb::dbNet_create $block spare_trial_net]
$output connect $branch
$data connect $branch

set pins [concat [lmap iterm [$setting getITerms] { [$iterm getInst] getBBox }] [list [$record getBBox]]]
set margin [ord::microns_to_dbu 60]
set xs [concat {*}[lmap box $pins { list [$box xMin] [$box xMax] }]]
set ys [concat {*}[lmap box $pins { list [$box yMin] [$box yMax] }]]
set keepout_layer [[ord::get_db_tech] findLayer Via4]
set keepouts {}
puts [exec python3 flow/eco_keepout.py --def $build/6_final.def --layer Via4 \
    --box [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}$xs] - $margin}]] [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}$ys] - $margin}]] \
    [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] + $margin}]] [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] \
    --out $build/spare_use_trial_keepouts.tcl]
source $build/spare_use_trial_keepouts.tcl

set_net_layers Metal2-Metal4 [get_nets [list [$tie getName] spare_trial_net]]
detailed_route -output_drc $build/spare_use_trial_drc.rpt -or_seed $route_seed -verbose 1 -no_timing -skip_antennas
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}
detailed_route -check_only -output_drc $build/spare_use_trial_check.rpt
set faults [wiring_faults]
set antennas [check_antennas -report_file $build/spare_use_trial_antenna.txt]
write_def $build/spare_use_trial.def

# timing of the new paths on the extracted wires, nominal capacitance at both corners
extract_parasitics -ext_model_file $rcx_rules
set report [open $report_file w]
puts $report "spare [$chosen getName] ([[$chosen getMaster] getName], group $chosen_group), [format %.1f [ord::dbu_to_microns $best]] um from [$record getName]/D"
puts $report "input from [$tie getName] to [$setting getName], output on spare_trial_net to [$record getName]/D"
puts $report "wiring faults $faults, antenna violations $antennas, router check [file size $build/spare_use_trial_check.rpt] bytes of violations"
close $report
report_checks -to [get_pins {u_sequencer.status_words[24]$_DFF_P_/D}] -path_delay max -corner slow -fields {cap slew} -digits 3 >> $report_file
report_checks -to [get_pins {u_sequencer.status_words[24]$_DFF_P_/D}] -path_delay min -corner fast -fields {cap slew} -digits 3 >> $report_file
