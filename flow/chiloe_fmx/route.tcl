source [file join [file dirname [info script]] setup.tcl]
source $root_dir/flow/lib/layout.tcl

set clock_tree_built 1
open_stage cts
source_hook parasitics
set report_dir $results_dir/route
file mkdir $report_dir

# global route
# Pin access crowds Metal2 and Metal3, so their capacity is cut furthest. The cut also keeps detailed routing short.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_signal_layer 0.15
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 10 > $report_dir/setup_global.rpt

# repair on global routes
# Hold is repaired with 0.15 ns in hand at SRAM inputs. With 0.1 ns an SRAM address input missed hold by 14 ps at
# sign-off's fast corner, whose extraction has less load than the router's. Register inputs keep 0.03 ns.
set setup_margin 0.05
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_hold_margins 0.03 0.15 $hold_uncertainty
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_timing.rpt
lassign [count_cells] global_cells

estimate_parasitics -global_routing
set global_setup [worst_slack -max -corner slow]
set global_hold [worst_slack -min -corner fast]
puts [format "route: on global routes, setup slack %.3f ns at slow, hold slack %.3f ns at fast" \
    $global_setup $global_hold]

# antennas
# Diodes go in on the global routes, where they still have room, and the detailed router mends what is left.
set antenna_cell sg13g2_antennanp
repair_antennas $antenna_cell -ratio_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_antenna.rpt
set global_antennas [check_antennas -report_file $report_dir/antenna_global.rpt]
lassign [count_cells] antenna_cells

# detailed route
set detail_route_threads 8
set_thread_count $detail_route_threads
detailed_route -output_drc $report_dir/drc.rpt -verbose 1
set_thread_count $thread_count
set router_markers [count_markers $report_dir/drc.rpt]
set antennas [check_antennas -report_file $report_dir/antenna.rpt]

# fill
# Plain fill only, because the kit's decap cells break Metal1 spacing (M1.b) against their neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
lassign [count_cells] routed_cells fill_cells

# The database and DEF are written before any extraction, which would drop the router's patches.
save_stage route
write_corner_spefs $report_dir/routed

stage_summary route [list \
    cells_global $global_cells cells_antenna $antenna_cells cells_routed $routed_cells cells_fill $fill_cells \
    setup_slack_global_ns [format %.3f $global_setup] hold_slack_global_ns [format %.3f $global_hold] \
    antennas_global $global_antennas antennas_routed $antennas router_markers $router_markers]
