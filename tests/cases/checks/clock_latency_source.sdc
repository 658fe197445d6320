# a source latency beyond the insertion delay limit, which every register clock pin inherits
set_clock_latency -source 6.0 [get_clocks core_clk]
