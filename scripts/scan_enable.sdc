source /opt/signoff/sdc.tcl

# The shift mode holds scan_en at 1. Here it is timed as an input instead, so that its turn
# from shift to capture (and back) is checked at every scan flop and clock gate.
unset_case_analysis [get_ports scan_en]

# scan_en from the tester, with the 40% shift budget of the other scan ports on each clock
set scan_enable [get_ports scan_en]
set shift_period [get_property [get_clocks core_clk] period]
set scan_enable_budget [expr {0.4 * $shift_period}]
set_input_delay {*}[at_mean_arrival core_clk] -max $scan_enable_budget $scan_enable
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $scan_enable
set_input_delay {*}[at_mean_arrival adc_clk] -max $scan_enable_budget -add_delay $scan_enable
set_input_delay {*}[at_mean_arrival adc_clk] -min 0.0 -add_delay $scan_enable

# The budget counts from each shift clock's own mean arrival. A launch on one clock into the
# other's registers would set one tree's latency against the other's, which it does not describe.
set_false_path -from [get_clocks core_clk] -through $scan_enable -to [get_clocks adc_clk]
set_false_path -from [get_clocks adc_clk] -through $scan_enable -to [get_clocks core_clk]
