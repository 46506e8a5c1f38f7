# the layout times the scan ports against the functional clocks and leaves scan_en free, so that the shift paths
# get their own hold repair. scan_en settles long before a shift edge, so its tree gets the whole cycle.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside 0 [get_ports scan_en]
set_input_delay {*}$outside -max 500 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 500 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

set outside [at_mean_arrival fclk]
set_input_delay {*}$outside -max 1250 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 1250 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]
