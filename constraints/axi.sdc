set axi_inputs [get_ports {axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid}]
set axi_outputs [get_ports {axi_aw* axi_w* axi_bready} -filter "direction == output"]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 550 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 550 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs
