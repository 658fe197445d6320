set design srx_chan
set sdc_func constraints/srx_chan_func.sdc
set sdc_shift constraints/srx_chan_shift.sdc
set macro_masters {RM_IHPSG13_1P_256x32_c2_bm_bist}

# floorplan
set die_width 1144.80
set die_height 1266.30
set core_margin_x 4.80
set core_margin_y 3.78
set utilization_target 50
set utilization_tolerance 3

# Pins, all on the east edge. Signal pins lie within the given share of the height from the
# south-east corner, which faces the die's mid-height, in groups from that corner outward.
set pin_layer Metal3
set pin_edge right
set pin_share 0.30
set pin_groups {pass_* {reg_* core_rst_n} rpt_* bist_* scan_*}
set clock_pin_layer Metal5

# soft-symbol buffer, pins facing south to the logic
set macro_orientation R0
set macro_east_channel 60.00
set macro_halo 10.00
set macro_channel 40.00

# routing
set signal_layers Metal2-Metal5

# power grid
set rail_width 0.44
set topmetal_width 4.00
set topmetal_pitch 75.84
set topmetal_offset 20.00
set metal4_width 1.00
set metal5_pitch 42.00
set macro_metal5_pitch 12.60

# scan
set scan_chains 8
set scan_chain_limit 1000
set sync_first_stage {*.stage1*}

# placement
set place_density 0.60
