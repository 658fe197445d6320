source /opt/signoff/sdc.tcl

# scan shift clocks, 25 MHz on both clock ports
set period 40.0
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
create_clock -name adc_clk -period $period [get_ports adc_clk]
set_clock_uncertainty -setup 0.22 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# scan shift enable on, so every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# scan mode on, so the reset pins bypass the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Scan ports get 40% of the shift period on each side, the rest is for the chains' own last
# and first flops. Bits 0 to 46 shift on core_clk, bit 47 on adc_clk.
set budget [expr {0.4 * $period}]
set core_outside [at_mean_arrival core_clk]
set adc_outside [at_mean_arrival adc_clk]
set core_chains {}
for {set bit 0} {$bit < 47} {incr bit} {
    lappend core_chains $bit
}
set core_scan_inputs [get_ports [lmap bit $core_chains {format {scan_in[%d]} $bit}]]
set core_scan_outputs [get_ports [lmap bit $core_chains {format {scan_out[%d]} $bit}]]
set adc_scan_input [get_ports {scan_in[47]}]
set adc_scan_output [get_ports {scan_out[47]}]
set_input_delay {*}$core_outside -max $budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$adc_outside -max $budget $adc_scan_input
set_input_delay {*}$adc_outside -min 0.0 $adc_scan_input
set_output_delay {*}$adc_outside -max $budget $adc_scan_output
set_output_delay {*}$adc_outside -min 0.0 $adc_scan_output

# functional ports, held steady by the tester while it shifts, with the same budget
set adc_inputs [get_ports {adc_data_i* adc_data_q* adc_data_valid}]
set_input_delay {*}$adc_outside -max $budget $adc_inputs
set_input_delay {*}$adc_outside -min 0.0 $adc_inputs
set core_inputs [get_ports {cfg_tdata* cfg_tkeep* cfg_tlast cfg_tvalid meas_tready bist_en bist_sel* bist_addr* bist_din* bist_bm* bist_men bist_wen bist_ren}]
set core_outputs [get_ports {cfg_tready meas_tdata* meas_tkeep* meas_tlast meas_tvalid bist_dout*}]
set_input_delay {*}$core_outside -max $budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Reset pins take a zero input delay on their own clock only so that every input has one. The
# bound below is what constrains them.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock adc_clk 0.0 [get_ports adc_rst_n]

set resets [get_ports {core_rst_n adc_rst_n}]
# The tester holds both resets inactive while it shifts. Through the bypass they reach the reset
# pin of every flop and the enable of every gate that opens in reset, and that tree is bounded at
# half the shift period.
set_max_delay [expr {$period / 2}] -ignore_clock_latency -from $resets
# no hold relation between a raw reset pin and the clocks
set_false_path -hold -from $resets

# The capture FIFO's crossings carry nothing while the chains shift. They keep a bound of one
# shift period, because the two shift clocks come from separate pins. The ADC reset state needs
# no bound of its own, since scan_mode takes adc_rst_n past its synchronizer and the reset
# bound above covers that wire.
# The bounds end at the registers' data pins, because the source patterns also match the
# core-side write_gray_seen, and a scan path from it into a first stage keeps its hold check.
set write_pointer [get_cells {*u_fifo.write_gray*}]
set write_pointer_sync [get_pins {*u_fifo.u_write_pointer_sync.stage1*/D}]
set read_pointer [get_cells {*u_fifo.read_gray*}]
set read_pointer_sync [get_pins {*u_fifo.u_read_pointer_sync.stage1*/D}]
set fifo_words [get_cells {*u_fifo.g_entry*word*}]
set fifo_read_data [get_pins {*u_fifo.read_data*/D}]
# write pointer into the core, one shift period
set_max_delay $period -ignore_clock_latency -from $write_pointer -to $write_pointer_sync
# the synchronizer resolves the write pointer, so there is no hold relation across it
set_false_path -hold -from $write_pointer -to $write_pointer_sync
# read pointer into the ADC domain, one shift period
set_max_delay $period -ignore_clock_latency -from $read_pointer -to $read_pointer_sync
# the synchronizer resolves the read pointer, so there is no hold relation across it
set_false_path -hold -from $read_pointer -to $read_pointer_sync
# FIFO words into the read data register, one shift period
set_max_delay $period -ignore_clock_latency -from $fifo_words -to $fifo_read_data
# the words are held around the read, so there is no hold relation
set_false_path -hold -from $fifo_words -to $fifo_read_data
