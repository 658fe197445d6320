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
proc repair_extracted_timing {setup_margin hold_margin rules seed} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
        -route_args [list -or_seed $seed]
}

# Clock trees of every clock, clusters of the given size, skew within the bound, buffers only and
# no non-default rule. The bound also caps the skew that the tree builder spends on data paths.
proc build_clock_trees {fanout max_skew} {
    clock_tree_synthesis -sink_clustering_size $fanout -max_skew $max_skew -no_inverters -apply_ndr none
}
