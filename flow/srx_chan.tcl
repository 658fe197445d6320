set design srx_chan
set sdc_func constraints/srx_chan_func.sdc
set sdc_shift constraints/srx_chan_shift.sdc
set macro_masters {RM_IHPSG13_1P_256x32_c2_bm_bist}

# floorplan
set die_width 1248.96
set die_height 1323.00
set core_margin_x 4.80
set core_margin_y 3.78
set utilization_target 50
set utilization_tolerance 6

# Pins of release 1.3, which the chip's floorplan holds. They lie on the east edge, signal pins
# within the given share of the height from the south-east corner, which faces the die's
# mid-height, in groups from that corner outward, and the floorplan check holds them there.
set frozen_interface signoff/start/srx_chan_release_1_3.def
set pin_share 0.285
set pin_groups {pass_* {reg_* core_rst_n} rpt_* bist_* scan_*}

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

# Scan enable and reset trees, built on the placed loads. A driver takes at most eight loads,
# the library's fanout limit, and at most the given load in pF, at which its output slew at
# the slow corner is about 0.25 ns. Wires are estimated at the capacitance of Metal2 and Metal3
# in the kit's table, in pF per um.
set tree_ports {scan_en core_rst_n}
set tree_masters {sg13g2_buf_4 0.15 sg13g2_buf_8 0.30 sg13g2_buf_16 0.60}
set tree_fanout 8
set tree_leaf_span 200.0
set tree_span 1500.0
set tree_wire_capacitance 0.000176
set tree_stage scan_stitch

# Spare groups on a checkerboard over the core, at most this reach from every row point. A group
# holds the gates that release 1.2's change used, in the design's own sizes, two of the kinds
# that the logic uses most and two of its flip-flops, which gives about 1% of the cell area.
set spare_mix {
    sg13g2_inv_1 2 low
    sg13g2_buf_1 1 low
    sg13g2_buf_2 1 low
    sg13g2_xnor2_1 2 low
    sg13g2_xor2_1 1 low
    sg13g2_mux2_1 1 low
    sg13g2_dfrbpq_1 2 low
    sg13g2_nand2_1 2 high
    sg13g2_nor2_1 1 high
    sg13g2_nand4_1 1 high
    sg13g2_nor4_1 1 high
    sg13g2_a21oi_1 1 high
    sg13g2_a22oi_1 1 high
    sg13g2_o21ai_1 2 high
}
set spare_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
set spare_pitch 240.00
set spare_reach 244.00
set spare_rows 2

# placement
set place_density 0.60

# clock tree
set clock_port core_clk
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_macro_buffer sg13g2_buf_4
set clock_fanout 8
set clock_max_skew 0.12

# post-tree repair
set hold_margin 0.05

# Setup repair after the tree aims for +0.50 ns, so that the flat timing of the top with its
# partitions keeps the release's own +0.45 ns.
set setup_margin 0.50

# antennas and routing
set diode_master sg13g2_antennanp
set antenna_margin 10
set route_seed 1

# A trunk wire below the trunk layers is pin access if it lies wholly within this reach of a pin
# of its net, a few tracks around a via stack's landing.
set pin_access_reach 2.5

# extraction, the kit's rules as sign-off reads them
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Fill cells without decap: IHP's decap cells break rule M1.b.
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
