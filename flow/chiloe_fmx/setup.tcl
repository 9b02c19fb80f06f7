set design chiloe_fmx
set flow_dir [file normalize [file dirname [info script]]]
set root_dir [file normalize $flow_dir/../..]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# inputs and results, from make
set netlist [file normalize $::env(LAYOUT_NETLIST)]
set sdc_file [file normalize $::env(LAYOUT_SDC)]
set results_dir [file normalize $::env(LAYOUT_RESULTS)]
set thread_count 4
if {[info exists ::env(LAYOUT_THREADS)]} {
    set thread_count $::env(LAYOUT_THREADS)
}

# libraries
set macro_cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
# the flow platform's technology LEF, whose via rule names the sign-off reader knows
set lef_files [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach cell $macro_cells {
    lappend lef_files $kit/sg13g2_sram/lef/$cell.lef
}
# cells timed with the platform's Liberty, which sign-off reads; the SRAMs with the kit's
set corners {slow fast}
set corner_suffix(slow) {slow_1p08V_125C slow_1p08V_125C}
set corner_suffix(fast) {fast_1p32V_m40C fast_1p32V_m55C}
foreach corner $corners {
    lassign $corner_suffix($corner) cell_suffix macro_suffix
    set lib_files($corner) [list $platform/lib/sg13g2_stdcell_$cell_suffix.lib]
    foreach cell $macro_cells {
        lappend lib_files($corner) $kit/sg13g2_sram/lib/${cell}_$macro_suffix.lib
    }
}
set rc_script $platform/setRC.tcl
# The platform's technology LEF gives a resistance for Cont alone, so extraction took the vias as shorts, and the
# clock arrived earlier at SRAMs and ports' registers than sign-off reads it. These are sign-off's ohms per cut.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set corner_capacitance_scale(slow) 1.12
set corner_capacitance_scale(fast) 0.88
# the clocks' hold uncertainty in the constraints, which the SRAMs' repair margin replaces for a while
set hold_uncertainty 0.05
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*}

# outline
# The core is 45% full of cells and macros at an aspect of 1.3 to 1. It was derived from the synthesized area
# (2.392 mm2) until RTL freeze, and is now fixed at frozen_core, the figure of that synthesis.
set outline_frozen 1
set frozen_core {2628.96 2022.30}
set utilization 0.45
set aspect_ratio 1.3
set site CoreSite
set site_width 0.48
set row_height 3.78
set core_margin {10.08 7.56}

# macro bands, lower edges in um above the core's south edge
set codeword_band 400
set slot_band 700
set deskew_band 1000
set deskew_channel 340
set macro_gap 60
set macro_halo 10
set channel_min 40

# pins
set pin_layer_horizontal_edge Metal4
set pin_layer_vertical_edge Metal3
set ring_pin_pitch 18.24
set ring_rx_start 60
set ring_tx_start 700
set pin_edge_margin 20
# the pins that the pin placer put on the east and north edges for release 1.0, held there since
set pins_frozen 1
set frozen_pins $flow_dir/frozen_pins.tsv

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set top_signal_layer Metal5

# power grid
set rail_width 0.44
set top_strap_width 16.0
set top_strap_pitch 100.0
set top_strap_offset 25.0
set macro_strap_width 4.0
set chip_feed_pitch 200.0
set slow_supply 1.08

# placement
set place_density 0.55
set eco_padding 2
set eco_patterns {u_deskew.* u_regs.*}
set port_register_reach 100
set tree_least_loads 64
set tree_fanout 8
set tree_leaf_cell sg13g2_buf_4
set tree_trunk_cell sg13g2_buf_8

# spare cells
set spare_plan $flow_dir/spare_plan.tsv
set spare_tie_cell sg13g2_tielo

# scan
set scan_chain_count 8
set scan_flops {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi
set port_buffer_cell sg13g2_buf_4

source $root_dir/flow/lib/stage.tcl
source $root_dir/flow/lib/scan.tcl
source $root_dir/flow/lib/placement.tcl
