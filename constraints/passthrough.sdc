set entry_ports [get_ports mc_in_*]
set exit_ports [get_ports mc_out_*]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 500 $entry_ports
set_input_delay {*}$outside -min 0 $entry_ports
set_output_delay {*}$outside -max 450 $exit_ports
set_output_delay {*}$outside -min 0 $exit_ports
