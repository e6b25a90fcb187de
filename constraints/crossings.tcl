# CORE AND RING CLOCKS
# Every transfer between the clocks passes a two-flop synchronizer or the handshake that such a synchronizer qualifies, so the path is bounded to one core period, without clock latency.
set_max_delay -ignore_clock_latency $func_period -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Bounded as the crossing above, in the other direction.
set_max_delay -ignore_clock_latency $func_period -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# RESETS
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$ring 0.0 [get_ports ring_rst_n]
# Both resets are asserted asynchronously and released through a synchronizer in their own domain, so the pin is bounded to one core period instead of timed to its clock.
set_max_delay -ignore_clock_latency $func_period -from [get_ports {rst_n ring_rst_n}]
# Assertion needs no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
