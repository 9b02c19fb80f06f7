set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

if {$scan_shifting} {
    # each chain runs on clk_line, and the one that ends in the pclk registers ends on pclk,
    # so the scan ports are timed against both clocks.
    foreach clock {clk_line pclk} {
        set scan_clock [at_mean_arrival $clock]
        set_input_delay {*}$scan_clock -max $scan_delay -add_delay $scan_inputs
        set_input_delay {*}$scan_clock -min 0.0 -add_delay $scan_inputs
        set_output_delay {*}$scan_clock -max $scan_delay -add_delay $scan_outputs
        set_output_delay {*}$scan_clock -min 0.0 -add_delay $scan_outputs
    }
} else {
    # scan_in and scan_out carry no data while scan_en is low, and the specification gives them no budget then.
    # they are bounded to one clk_line period with no hold check, so that no path through them is left untimed.
    set_max_delay $line_period -ignore_clock_latency -from $scan_inputs
    set_max_delay $line_period -ignore_clock_latency -to $scan_outputs
    set_false_path -hold -from $scan_inputs
    set_false_path -hold -to $scan_outputs
}
