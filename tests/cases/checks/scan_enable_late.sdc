source scripts/scan_enable.sdc

# scan_en turned so late in the shift cycle that setup must fail
set late_budget [expr {0.975 * $shift_period}]
set_input_delay {*}[at_mean_arrival core_clk] -max $late_budget -add_delay $scan_enable
set_input_delay {*}[at_mean_arrival adc_clk] -max $late_budget -add_delay $scan_enable
