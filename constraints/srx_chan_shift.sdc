source /opt/signoff/sdc.tcl

# scan shift clock, 25 MHz
set period 40.0
set setup_uncertainty 0.22
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable and scan mode are high while the chains shift.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Every port is registered inside the partition and again in the top. Of one cycle between
# these registers, the partition keeps half the period and the top's side gets the other half
# less the setup uncertainty, counted from the mean clock arrival at the registers.
set budget [expr {$period / 2 - $setup_uncertainty}]
set outside [at_mean_arrival core_clk]

# reset, released by the top's synchronizer
set_input_delay {*}$outside -max $budget [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# pass port
set_input_delay {*}$outside -max $budget [get_ports {pass_start pass_index* pass_corr_*}]
set_input_delay {*}$outside -min 0 [get_ports {pass_start pass_index* pass_corr_*}]
set_output_delay {*}$outside -max $budget [get_ports pass_repl_*]
set_output_delay {*}$outside -min 0 [get_ports pass_repl_*]

# register port
set_input_delay {*}$outside -max $budget [get_ports reg_*]
set_input_delay {*}$outside -min 0 [get_ports reg_*]

# report port
set_input_delay {*}$outside -max $budget [get_ports rpt_ready]
set_input_delay {*}$outside -min 0 [get_ports rpt_ready]
set_output_delay {*}$outside -max $budget [get_ports {rpt_valid rpt_last rpt_data*}]
set_output_delay {*}$outside -min 0 [get_ports {rpt_valid rpt_last rpt_data*}]

# BIST port
set_input_delay {*}$outside -max $budget [get_ports {bist_en bist_men bist_wen bist_ren bist_addr* bist_din* bist_bm*}]
set_input_delay {*}$outside -min 0 [get_ports {bist_en bist_men bist_wen bist_ren bist_addr* bist_din* bist_bm*}]
set_output_delay {*}$outside -max $budget [get_ports bist_dout*]
set_output_delay {*}$outside -min 0 [get_ports bist_dout*]

# scan chain ports
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
