# Suwannee-RX top level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned 14,000 cells of its own; ceiling at twice the estimate
cells = 28000

[limits]
# the 2.5% static drop of each rail is shared between partition and top
ir_drop_pct = 1.25

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# core clock, 137 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.22]

# ADC clock, 20.46 MHz, asynchronous to the core clock
[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 48.875
uncertainty_ns = [0.05, 0.22]

# scan shift, 25 MHz, on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# ADC stream, source-synchronous: counted from adc_clk at the pin
[[timing.port]]
name = "adc_data_*"
modes = ["func"]
input_ns = [0.0, 20.0]
against = "pin"

# configuration stream
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# measurement stream
[[timing.port]]
name = "meas_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# SRAM BIST port
[[timing.port]]
name = "bist_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# eight cancellation passes in a third of the 13,700-cycle code period
[[goal]]
figure = "bench_eight_pass_cycles"
max = 4566

# outline frozen at RTL freeze: four partitions at 50% utilization after routing, the center
# column and the channels, rounded to rows and sites
[[goal]]
figure = "die_area_um2"
max = 11200000
