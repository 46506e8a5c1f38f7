set sample_inputs [get_ports {smp_valid smp_data[*] smp_plane smp_tile_x[*] smp_tile_y[*] smp_row_end}]
set sample_outputs [get_ports smp_ready]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 350 $sample_inputs
set_input_delay {*}$outside -min 0 $sample_inputs
set_output_delay {*}$outside -max 400 $sample_outputs
set_output_delay {*}$outside -min 0 $sample_outputs
