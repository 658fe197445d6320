set design srx_top
set sdc_func constraints/srx_top_func.sdc
set sdc_shift constraints/srx_top_shift.sdc
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# hardened partition, from its abstract and slow-corner view
set block_master srx_chan
set block_lefs [list $build/views/srx_chan.lef]
set block_libs [list $build/views/srx_chan_slow.lib]

# floorplan: partition outline, partition margins to the die edge, the channel between the
# two partitions of a side, the center column and the core's margin in y
set partition_width 1144.80
set partition_height 1266.30
set edge_x 9.60
set edge_y 14.70
set channel 23.10
set column_width 1545.60
set core_margin_y 11.34

# partitions by quadrant, every pass port group facing the column near mid-height
set partitions {
    u_chan0 {west north R0}
    u_chan1 {west south MX}
    u_chan2 {east north MY}
    u_chan3 {east south R180}
}

# Macro rows, from the hub outward. The hub clearance runs from mid-height to the first row's
# pin edge and covers the partitions' pins. The row pitch is counted in placement rows.
set hub_clearance 400.00
set macro_row_pitch 66
set residual_gap 9.76
set macro_halo_x 4.80
set macro_halo_y 3.78

# pins: ADC stream in the west channel, host streams in the east channel, the rest on the
# south edge of the column
set pins_west {adc_*}
set pins_east {cfg_* meas_*}
set pins_south {bist_* scan_* core_rst_n}
set south_pin_layers {Metal2 Metal4}
set clock_pin_layer Metal4
set adc_clock_pin_layer Metal5
set pin_clearance 0.60

# routing
set signal_layers Metal2-TopMetal1

# power grid
set rail_width 0.44
set metal4_width 1.00
set metal5_pitch 42.00
set macro_metal5_pitch 12.60
set topmetal1_width 4.00
set topmetal1_pitch 151.68
set topmetal1_offset 37.92
set topmetal2_width 10.00
set topmetal2_pitch 100.80
set topmetal2_offset 25.20

# scan: the top's own chains on scan ports 32 to 46 (core_clk) and 47 (adc_clk)
set scan_chains 16
set scan_ports {32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47}
set scan_chain_limit 1000
set sync_first_stage {*.stage1*}

# placement
set place_density 0.55
