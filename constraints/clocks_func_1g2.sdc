create_clock -name clk -period $core_period [get_ports clk]
create_clock -name fclk -period 2500 [get_ports fclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
