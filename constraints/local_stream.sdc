set local_inputs [get_ports loc_* -filter "direction == input"]
set local_outputs [get_ports loc_* -filter "direction == output"]
set local_clock [at_mean_arrival clk_line]

set_input_delay {*}$local_clock -max $local_delay $local_inputs
set_input_delay {*}$local_clock -min 0.0 $local_inputs
set_output_delay {*}$local_clock -max $local_delay $local_outputs
set_output_delay {*}$local_clock -min 0.0 $local_outputs
