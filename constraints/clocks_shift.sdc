# the tester runs both clocks at 10 ns and keeps them asynchronous, as in func
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name fclk -period 10000 [get_ports fclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
