set ring_inputs [get_ports {ring_a_* ring_b_*} -filter "direction == input"]
set ring_outputs [get_ports {ring_a_* ring_b_*} -filter "direction == output"]
set ring_clock [at_mean_arrival clk_line]

set_input_delay {*}$ring_clock -max $ring_delay $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max $ring_delay $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs
