# one SRAM clock pin 0.9 ns earlier than its routed net gives, which alone breaks the skew limit
set macro_clock [get_pins {u_raw.g_macro[0].u_sram.u_macro/A_CLK}]
set macro_driver [get_pins -of_objects [get_nets -of_objects $macro_clock] -filter "direction == output"]
set_assigned_delay -net -from $macro_driver -to $macro_clock -0.9
