set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]

set outside [at_mean_arrival fclk]
set_input_delay {*}$outside -max 1250 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1250 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs
