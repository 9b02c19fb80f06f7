set apb_inputs [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set apb_clock [at_mean_arrival pclk]

set_input_delay {*}$apb_clock -max $apb_delay $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max $apb_delay $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs
