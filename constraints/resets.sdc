# rst_n is asynchronous and enters a two-stage synchronizer on clk. It carries the common input budget so that
# every endpoint has a clock, and its wire to the first stage carries the crossing bound in place of a setup check.
set_input_delay {*}$core_clock -max 500 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
# bound on the asynchronous reset from its pin to the first synchronizer stage
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# the first stage may sample either value, so hold has no meaning
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n enters a two-stage synchronizer on ring_clk and carries the ring budget of 4 ns, so its bound
# leaves 1 ns on chip
set_input_delay {*}$ring_clock -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_rst_n]
# bound on the asynchronous reset from its pin to the first synchronizer stage
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
# the first stage may sample either value, so hold has no meaning
set_false_path -hold -from [get_ports ring_rst_n]
