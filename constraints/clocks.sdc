# the crossing bound of the shift mode
# Both clocks run at 100 MHz in shift mode. Its bound stays at the 800 MHz revisions' 1,250 ps, well inside
# the 10 ns shift period, so a faster functional clock does not tighten the scan enable's way to the clk
# flip-flops.
if {$sdc_mode eq "shift"} {
  set core_period 10000
  set crossing_bound 1250
} else {
  set core_period $core_func_period
  set crossing_bound $core_func_period
}

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock crossings
# clk and ring_clk are unrelated. The control and counter bundles cross in a toggle handshake, so each path
# is bounded to one functional core period, which keeps a bundle settled before its toggle has passed the
# synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold relation exists between unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# the same bound in the other direction
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold relation exists between unrelated clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
