source [file join [file dirname [info script]] setup.tcl]
source $root_dir/flow/lib/layout.tcl

# The nets that the patch touched are routed in a session of their own, from a DEF in which every other net is
# special wiring, so that the router can neither move nor rip up any wire of the base. Only nets whose wires pass
# over a changed cell are freed with them, so that its pins can be reached. The new wiring then goes into the
# patched DEF.
set report_dir $results_dir/route
set_thread_count $thread_count

if {$::env(ECO_ROUTE_STEP) eq "route"} {
    read_lefs
    read_def $report_dir/held.def
    set_routing_layers -signal $signal_layers -clock $clock_layers
    source_hook parasitics
    global_route -congestion_report_file $report_dir/congestion.rpt
    set detail_route_threads 8
    set_thread_count $detail_route_threads
    detailed_route -output_drc $report_dir/drc.rpt -verbose 1
    set_thread_count $thread_count
    write_def $report_dir/routed_held.def

    # The held nets' special wires are rounded copies of their own shapes, which the router's last check reads
    # as off grid or too narrow; only markers on a routed net are the change's own.
    set routed [dict create]
    set in [open $report_dir/routed_nets.txt]
    while {[gets $in name] >= 0} {
        dict set routed [string map {\\ {}} $name] 1
    }
    close $in
    set own 0
    set held 0
    set in [open $report_dir/drc.rpt]
    while {[gets $in line] >= 0} {
        if {![regexp {srcs:(.*)} $line all sources]} {
            continue
        }
        set hit 0
        foreach source [regexp -all -inline {net:\S+} $sources] {
            if {[dict exists $routed [string map {\\ {}} [string range $source 4 end]]]} {
                set hit 1
            }
        }
        if {$hit} {
            incr own
        } else {
            incr held
        }
    }
    close $in
    set out [open $report_dir/markers.txt w]
    puts $out "routed_net_markers $own"
    puts $out "held_only_markers $held"
    close $out
    puts "eco: $own router markers on routed nets, $held on held wires alone"
    exit
}

# the spliced layout
read_lefs
read_libraries
read_def $report_dir/spliced.def
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
regexp {routed_net_markers (\d+)} [read [open $report_dir/markers.txt]] all router_markers
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
check_placement -verbose
lassign [count_cells] routed_cells fill_cells

save_stage route
write_corner_spefs $report_dir/routed

stage_summary route [list cells_routed $routed_cells cells_fill $fill_cells antennas_routed $antennas \
    router_markers $router_markers]
