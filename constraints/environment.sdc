# drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# loads
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {ring_a_* ring_b_*} -filter "direction == output"]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
