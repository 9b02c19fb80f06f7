source [file join [file dirname [info script]] setup.tcl]
source $root_dir/flow/lib/layout.tcl

open_stage place
source_hook parasitics
set report_dir $results_dir/cts
file mkdir $report_dir
lassign [count_cells] placed_cells

# port buffers
# Every port that switches needs a buffer of its own at sign-off. buffer_ports leaves out clocks and the inputs
# under case analysis, so these get theirs after the tree and here.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
foreach port {scan_mode} {
    set net [[[block] findBTerm $port] getNet]
    if {[bare_loads $net] > 0} {
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_cell \
            -buffer_name ${port}_buffer -net_name ${port}_buffered
    }
}
puts "clock: [keep_port_buffers] port buffers kept from repair"
detailed_placement

# clock trees
# The kit's fanout limit of 8 holds on clock nets too, so no cluster may be larger. Clusters also stay within
# 100 um, because one that spanned an SRAM left two read registers on a long leaf wire with 248 ps of clock slew.
# The SRAM clock pins stay off the tree while it is built and are then hung above the leaves of their read
# registers, because the read path binds and the tree builder would otherwise balance them with the registers.
set clock_root_cell sg13g2_buf_16
set clock_buffer_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_diameter 100
set clock_tree_options {}
source_hook clock
set macro_clocks [detach_macro_clocks]
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffer_cells \
    -sink_clustering_size $tree_fanout -sink_clustering_max_diameter $clock_cluster_diameter {*}$clock_tree_options
attach_macro_clocks $macro_clocks $tree_fanout

# clocks of a few registers
# The tree builder can leave a clock of ten registers or fewer on its port net, which leaves the port without a
# buffer of its own, so such a net gets one.
foreach clock [all_clocks] {
    set net [[block] findNet [get_name [lindex [get_ports -quiet [get_name $clock]] 0]]]
    if {$net eq "NULL"} {
        continue
    }
    set loads [bare_loads $net]
    if {$loads > 0} {
        set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_8 \
            -buffer_name [get_name $clock]_port_buffer -net_name [get_name $clock]_port]
        puts "clock: [get_name $clock] had $loads loads on its port, now behind [get_name $buffer]"
    }
}
lassign [count_cells] tree_cells

# port budgets
# The port delays count from the mean arrival at the registers, which exists only once the tree is built.
set clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# sram clock order
# Routing moves the arrivals by a few tens of picoseconds, so each SRAM is clocked 50 ps ahead of its read registers.
raise_late_macro_clocks $macro_clocks $tree_fanout 0.05
# SRAM clock pins driven from under 500 um met their slew limit in the base's runs, and one from 626 um did not.
buffer_far_macro_clocks $macro_clocks 500 sg13g2_buf_8
estimate_parasitics -placement
report_clock_latency > $report_dir/latency_tree.rpt
report_clock_skew > $report_dir/skew_tree.rpt
report_checks -path_delay max -corner slow -group_path_count 5 > $report_dir/setup_tree.rpt

# repair
# Hold is repaired with 0.1 ns in hand at SRAM inputs, which their hold needs at sign-off, and 0.03 ns at
# register inputs, most of which are scan shift paths between neighbours.
set setup_margin 0.1
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_margins 0.03 0.1 $hold_uncertainty
detailed_placement
check_placement -verbose
lassign [count_cells] repaired_cells

# reports
estimate_parasitics -placement
report_clock_latency > $report_dir/latency.rpt
report_clock_skew > $report_dir/skew.rpt
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
        > $report_dir/setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
        > $report_dir/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
set figures [list cells_placed $placed_cells cells_tree $tree_cells cells_repaired $repaired_cells]
lappend figures {*}[slack_figures]
stage_summary cts $figures

save_stage cts
