source [file join [file dirname [info script]] setup.tcl]
source $root_dir/flow/lib/layout.tcl

# The nets that the patch touched are routed in a session of their own, from a DEF in which every other net is
# special wiring, so that the router can neither move nor rip up any wire of the base. They stay on Metal2 to
# Metal4, which keeps the base's Metal5 and Via4 too. The new wiring then goes into the patched DEF.
set report_dir $results_dir/route
set_thread_count $thread_count

if {$::env(ECO_ROUTE_STEP) eq "route"} {
    read_lefs
    read_def $report_dir/held.def
    set_routing_layers -signal $eco_signal_layers -clock $eco_signal_layers
    source_hook parasitics
    global_route -congestion_report_file $report_dir/congestion.rpt
    set detail_route_threads 8
    set_thread_count $detail_route_threads
    detailed_route -output_drc $report_dir/drc.rpt -verbose 1
    set_thread_count $thread_count
    puts "eco: [count_markers $report_dir/drc.rpt] router markers"
    write_def $report_dir/routed_held.def
    exit
}

# the spliced layout
read_lefs
read_libraries
read_def $report_dir/spliced.def
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set router_markers [count_markers $report_dir/drc.rpt]
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
check_placement -verbose
lassign [count_cells] routed_cells fill_cells

save_stage route
write_corner_spefs $report_dir/routed

stage_summary route [list cells_routed $routed_cells cells_fill $fill_cells antennas_routed $antennas \
    router_markers $router_markers]
