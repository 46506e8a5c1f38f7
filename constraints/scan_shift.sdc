# chains 0 to 6 run on clk, chain 7 on fclk
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 4000 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

set outside [at_mean_arrival fclk]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]
