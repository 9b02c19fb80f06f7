set design $::env(DESIGN)
set out $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $::env(THREADS)

# libraries, slow corner; the first sets the units, the macros come last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# wire estimate from the technology, not from the wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# clock gates are instantiated by the rtl alone, and scan flops come from the layout
set barred {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}

# more barred cells from a file, one a line, such as those that the spare set lacks for a revision's patch
if {[info exists ::env(SYNTH_BARRED_CELLS)]} {
    set handle [open $::env(SYNTH_BARRED_CELLS)]
    lappend barred {*}[split [string trim [read $handle]]]
    close $handle
}
set_dont_use $barred

# The late changes sit in merge_select and regs_bank. Kept as their own hierarchy, built in place, they keep the
# nets at their ports, so that a gate-level patch can find the points that it replaces.
set_keep_hierarchy -in_place merge_select regs_bank

read_rtl -top $design {*}$::env(RTL_FILES)
set_reset_inputs {rst_line_n presetn}

# registers stay as the rtl names them, holding their own value, so that the sign-off rtl check can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SDC)

# a factor on the estimated wires, for a revision's patch whose gates stand on spares far apart
if {[info exists ::env(SYNTH_WIRE_FACTOR)]} {
    set_layout_estimate -figures [list wires $::env(SYNTH_WIRE_FACTOR)]
}

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 4 > $out/paths.rpt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/$design.v
write_netlist $out/${design}_hier.v
