# an uncertainty that takes nearly the whole core period, so setup must fail
set_clock_uncertainty -setup 7.0 [get_clocks core_clk]
