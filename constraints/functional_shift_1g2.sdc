set functional_inputs [get_ports {smp_valid smp_data[*] smp_plane smp_tile_x[*] smp_tile_y[*] smp_row_end
  axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid mc_in_* ahb_*} -filter "direction == input"]
set functional_outputs [get_ports {smp_ready axi_aw* axi_w* axi_bready mc_out_* ahb_* irq} -filter "direction == output"]

# the tester holds the functional inputs still while shifting, so they are static inputs with a bound
set_max_delay $core_period -ignore_clock_latency -from $functional_inputs

# a static input has no hold relation to either clock
set_false_path -hold -from $functional_inputs

# nothing reads the functional outputs while shifting, so they are bounded like static outputs
set_max_delay $core_period -ignore_clock_latency -to $functional_outputs

# a static output has no hold relation to either clock
set_false_path -hold -to $functional_outputs
