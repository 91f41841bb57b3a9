# Asynchronous inputs and clock-domain crossings of the 1.25 GHz grade, both modes

# clk and ring_clk are asynchronous. Every signal between them passes a two-flop
# synchronizer, so only the wire to its first stage needs a bound: one core period.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold has no meaning between asynchronous clocks; the setup bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Both resets are asserted asynchronously and released through reset synchronizers,
# so they are bounded like a crossing rather than timed to one clock.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# Hold from the asynchronous resets is covered by the synchronizers.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
