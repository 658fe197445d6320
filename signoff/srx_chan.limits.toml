# Suwannee-RX channel partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned 18,000 cells; ceiling at twice the estimate
cells = 36000

[limits]
# the 2.5% static drop of each rail is shared between partition and top
ir_drop_pct = 1.25

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 137 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.22]

# scan shift, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# outline frozen at RTL freeze: 50% utilization after routing, rounded to rows and sites
[[goal]]
figure = "die_area_um2"
max = 1680000
