source /opt/signoff/sdc.tcl

# core clock, 137 MHz
set core_period 7.299
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ADC clock, 20.46 MHz
set adc_period 48.875
create_clock -name adc_clk -period $adc_period [get_ports adc_clk]
set_clock_uncertainty -setup 0.22 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# scan shift enable off in functional mode
set_case_analysis 0 [get_ports scan_en]
# scan mode off, so the reset synchronizers are in the reset paths
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# ADC stream, counted from adc_clk at the pin
set adc_inputs [get_ports {adc_data_i* adc_data_q* adc_data_valid}]
set_input_delay -clock adc_clk -max 20.0 $adc_inputs
set_input_delay -clock adc_clk -min 0.0 $adc_inputs

# host streams and BIST port, from the mean clock arrival at their port registers
set core_outside [at_mean_arrival core_clk]
set host_inputs [get_ports {cfg_tdata* cfg_tkeep* cfg_tlast cfg_tvalid meas_tready}]
set host_outputs [get_ports {cfg_tready meas_tdata* meas_tkeep* meas_tlast meas_tvalid}]
set_input_delay {*}$core_outside -max 3.3 $host_inputs
set_input_delay {*}$core_outside -min 0.0 $host_inputs
set_output_delay {*}$core_outside -max 3.3 $host_outputs
set_output_delay {*}$core_outside -min 0.0 $host_outputs

set bist_inputs [get_ports {bist_en bist_sel* bist_addr* bist_din* bist_bm* bist_men bist_wen bist_ren}]
set bist_outputs [get_ports bist_dout*]
set_input_delay {*}$core_outside -max 3.6 $bist_inputs
set_input_delay {*}$core_outside -min 0.0 $bist_inputs
set_output_delay {*}$core_outside -max 3.6 $bist_outputs
set_output_delay {*}$core_outside -min 0.0 $bist_outputs

# Scan ports are idle in this mode but still reach flops. They keep the share of the period that
# they have in shift mode, 40% on each side. Bits 0 to 46 are core_clk chains (the partitions'
# and the top's), bit 47 the adc_clk chain.
set core_chains {}
for {set bit 0} {$bit < 47} {incr bit} {
    lappend core_chains $bit
}
set core_scan_inputs [get_ports [lmap bit $core_chains {format {scan_in[%d]} $bit}]]
set core_scan_outputs [get_ports [lmap bit $core_chains {format {scan_out[%d]} $bit}]]
set adc_scan_input [get_ports {scan_in[47]}]
set adc_scan_output [get_ports {scan_out[47]}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

set adc_outside [at_mean_arrival adc_clk]
set_input_delay {*}$adc_outside -max [expr {0.4 * $adc_period}] $adc_scan_input
set_input_delay {*}$adc_outside -min 0.0 $adc_scan_input
set_output_delay {*}$adc_outside -max [expr {0.4 * $adc_period}] $adc_scan_output
set_output_delay {*}$adc_outside -min 0.0 $adc_scan_output

# Reset pins take a zero input delay on their own clock only so that every input has one. The
# bound below is what constrains them.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock adc_clk 0.0 [get_ports adc_rst_n]

set resets [get_ports {core_rst_n adc_rst_n}]
# Both resets are asserted asynchronously and reach only reset synchronizers in this mode,
# which release them on their own clock. The raw wire is bounded at one core period.
set_max_delay $core_period -ignore_clock_latency -from $resets
# no hold relation between a raw reset pin and the clocks
set_false_path -hold -from $resets

# Capture FIFO. The read pointer can step every core cycle, so each pointer bit into its srx_sync
# first stage is bounded at one core period, which keeps the code a Gray code where it is sampled.
# The bounds end at the registers' data pins, because the source patterns also match the
# core-side write_gray_seen, and a scan path from it into a first stage keeps its hold check.
set write_pointer [get_cells {*u_fifo.write_gray*}]
set write_pointer_sync [get_pins {*u_fifo.u_write_pointer_sync.stage1*/D}]
set read_pointer [get_cells {*u_fifo.read_gray*}]
set read_pointer_sync [get_pins {*u_fifo.u_read_pointer_sync.stage1*/D}]
# write pointer into the core, one core period
set_max_delay $core_period -ignore_clock_latency -from $write_pointer -to $write_pointer_sync
# the synchronizer resolves the write pointer, so there is no hold relation across it
set_false_path -hold -from $write_pointer -to $write_pointer_sync
# read pointer into the ADC domain, one core period
set_max_delay $core_period -ignore_clock_latency -from $read_pointer -to $read_pointer_sync
# the synchronizer resolves the read pointer, so there is no hold relation across it
set_false_path -hold -from $read_pointer -to $read_pointer_sync

set fifo_words [get_cells {*u_fifo.g_entry*word*}]
set fifo_read_data [get_pins {*u_fifo.read_data*/D}]
# A FIFO word is read at least three core cycles after it was written, once its write pointer has
# passed the synchronizer and the extra stage behind it. One core period keeps the word's wires
# well inside that window.
set_max_delay $core_period -ignore_clock_latency -from $fifo_words -to $fifo_read_data
# the word is held for several cycles around the read, so there is no hold relation
set_false_path -hold -from $fifo_words -to $fifo_read_data

set adc_state [get_cells {*u_adc_reset.u_sync.q*}]
set adc_state_sync [get_pins {*u_adc_state_sync.stage1*/D}]
# The ADC reset state enters the core through its own synchronizer, as the clear of the FIFO's
# read side, and is bounded at one core period like the pointers.
set_max_delay $core_period -ignore_clock_latency -from $adc_state -to $adc_state_sync
# the synchronizer resolves the state, so there is no hold relation across it
set_false_path -hold -from $adc_state -to $adc_state_sync
