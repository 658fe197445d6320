# the router's own commands, under the names that the stage scripts call

# layer range of the given nets, for global and detailed routing alike
proc set_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# count of open, dangling or shorted nets in the routed wires
proc wiring_faults {} {
    check_wiring
}

# setup and hold repair on extracted wires, rerouting what it changes, round by round
proc repair_extracted_timing {hold_margin rules seed} {
    repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
        -route_args [list -or_seed $seed]
}
