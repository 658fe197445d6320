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
set partition_width 1248.96
set partition_height 1323.00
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
# pin edge and covers the partitions' pins. The row pitches are counted in placement rows, the
# residual pair's wider for the far row's wires, which turn in the channel between the pairs.
set hub_clearance 400.00
set residual_row_pitch 81
set raw_row_pitch 66
set residual_gap 176.00
set raw_alignment {0 {west east} 1 {centre centre}}
set macro_halo_x 4.80
set macro_halo_y 3.78

# Areas kept for wiring, the strips beside the residual rows and the mouths of these strips
# and of the channels into the logic, hold at most this density of cells, in percent.
set wiring_density 5
set mouth_reach 30.00

# An SRAM's port registers stand in this many placement rows along its pin edge, and an input
# that it shares with another SRAM has a buffer of this kind beside its pin.
set port_register_rows 8
set sram_input_buffer sg13g2_buf_2

# Pins of release 1.3, which the chip's floorplan holds: the ADC stream in the west channel, the
# host streams in the east channel, and the rest on the south edge of the column, on either side
# of the raw macros.
set frozen_interface signoff/start/srx_top_release_1_3.def

# Every port has a buffer of its own beside its pin. In each channel a pin-end region at the die's
# edge is cut out of the channel's blockage for the buffers of its ports, which take the given
# span from the edge, and a spare group beyond them. The ADC reset's buffer is strong, as the
# crosstalk study of release 1.3 found it must be, and the inputs' buffers drive the whole
# channel, while the outputs' drive only their pins.
set pin_end_width {west 90.00 east 140.00}
set pin_end_buffers {west 60.00 east 110.00}
set port_input_buffer sg13g2_buf_2
set port_output_buffer sg13g2_buf_2
set port_strong_inputs {adc_rst_n sg13g2_buf_16}

# An input's buffer is sized for the wire and pins that it drives, estimated on the placed loads,
# as the tree drivers are: the smallest whose load in pF gives about 0.25 ns of slew at the slow
# corner. The ADC inputs keep the small buffer, because they have 20 ns and run beside the ADC
# clock's root net, where a stronger driver adds coupling.
set port_input_sizes {sg13g2_buf_2 0.075 sg13g2_buf_4 0.15 sg13g2_buf_8 0.30 sg13g2_buf_16 0.60}
set port_unsized_inputs {adc_*}

# Routing. Metal2 and Metal3 are derated on top of the layers' margin in proportion to the cell
# density of the hub (45%) and of the channels between the macro rows (at most 19%).
set signal_layers Metal2-TopMetal1
set layer_margin 0.10
set hub_derate 0.4
set channel_derate 0.2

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
set pin_end_stitch_pitch 25.00

# scan: the top's own chains on scan ports 32 to 46 (core_clk) and 47 (adc_clk)
set scan_chains 16
set scan_ports {32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47}
set scan_chain_limit 1000
set sync_first_stage {*.stage1*}

# Scan enable and reset trees, as in the partition. The released core reset is the output of the
# synchronizer's scan mode multiplexer, and the synchronizer stands at the middle of the
# partitions' reset pins, which is also the middle of the column's registers. The raw reset from
# the south pin to the synchronizers is a planned tree too, since it asserts asynchronously.
set tree_ports {scan_en core_rst_n}
set reset_synchronizer_output {u_core_reset.u_sync.q*}
set reset_synchronizer_cells {u_core_reset.*}
set tree_masters {sg13g2_buf_4 0.15 sg13g2_buf_8 0.30 sg13g2_buf_16 0.60}
set tree_fanout 8
set tree_leaf_span 200.0
set tree_span 1500.0
set tree_wire_capacitance 0.000176
# The top's first trees are built in detail placement, once the scan enable has its port buffer
# and the port registers stand at the SRAM and partition pins.
set tree_stage detail_place

# Spare groups on a checkerboard over the column, at most this reach from every row point, and
# one in each pin-end region. The column's rows lie between the SRAM rows over 2.7 mm, so it
# needs more groups for its area than the partition, and a group holds one cell of each kind,
# which gives about 1.2% of the cell area.
set spare_mix {
    sg13g2_inv_1 1 low
    sg13g2_buf_1 1 low
    sg13g2_xnor2_1 1 low
    sg13g2_xor2_1 1 low
    sg13g2_mux2_1 1 low
    sg13g2_dfrbpq_1 1 low
    sg13g2_nand2_1 1 high
    sg13g2_nor2_1 1 high
    sg13g2_nand4_1 1 high
    sg13g2_nor4_1 1 high
    sg13g2_a21oi_1 1 high
    sg13g2_a22oi_1 1 high
    sg13g2_o21ai_1 1 high
}
set spare_area [list [expr {$edge_x + $partition_width}] $core_margin_y [expr {$edge_x + $partition_width + $column_width}] [expr {2 * ($edge_y + $partition_height) + $channel - $core_margin_y}]]
set spare_pitch 260.00
set spare_reach 244.00
set spare_rows 2

# placement
set place_density 0.70

# clock tree
set clock_port core_clk
set adc_clock_port adc_clk
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_fanout 8
set clock_max_skew 0.15
set clock_macro_buffer sg13g2_buf_8
set clock_top_delay 1
set clock_top_delay_buffer sg13g2_buf_8
set clock_partition_feeds {u_chan0 {sg13g2_buf_16 sg13g2_buf_16} u_chan1 {sg13g2_buf_8 sg13g2_buf_16} u_chan2 {sg13g2_buf_16 sg13g2_buf_16} u_chan3 {sg13g2_buf_8 sg13g2_buf_16}}
set sram_clock_gates {u_r*.u_sram_gate.u_cell}
set sram_clock_advance 1

# post-tree repair
set hold_margin 0.05

# Setup repair after the tree aims for the release's own slack of +0.70 ns at the top, with the
# flow's parasitics, which came out about 0.08 ns under sign-off's own extraction in run r20.
set setup_margin 0.75

# antennas and routing
set diode_master sg13g2_antennanp
set antenna_margin 10
set route_seed 1

# A trunk wire below the trunk layers is pin access if it is no longer than this and lies this
# close to a pin of its net, a few tracks of a via stack's landing.
set pin_access_reach 2.5

# extraction, the kit's rules as sign-off reads them
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Fill cells without decap: IHP's decap cells break rule M1.b.
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
