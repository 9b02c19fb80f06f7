source [file join [file dirname [info script]] setup.tcl]
source $root_dir/flow/lib/layout.tcl
source $root_dir/flow/lib/eco.tcl

# The revision starts from the base routed database, with the clock tree and the grid frozen.
set clock_tree_built 1
set base_dir [file normalize $::env(ECO_BASE)]
set_thread_count $thread_count
read_libraries
read_db $base_dir/finish/$design.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
source_hook parasitics
set report_dir $results_dir/route
file mkdir $report_dir

# the patch: new cells and nets, moved pins, dead cells
source [file normalize $::env(ECO_PATCH)]
lassign [count_cells] base_cells
remove_fillers
set touched [apply_patch $eco_new_nets $eco_new_cells $eco_reconnect $eco_remove_cells]
global_connect

# New registers become their scan twins.
set new_registers [swap_new_registers $eco_new_registers]

set new_cells [lmap entry $eco_new_cells {find_inst [lindex $entry 0]}]

# fanout
# A base net that the patch gives new loads can pass the cells' fanout limit of 8. Its new loads then move behind
# a buffer of their own, so that the base loads keep their wires and timing.
set fanout_limit 8
set fanout_buffers 0
foreach name [lsort -unique $touched] {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set loads 0
    set new_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        if {[lsearch -exact $new_cells [$iterm getInst]] >= 0} {
            lappend new_loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    if {$loads <= $fanout_limit || [llength $new_loads] == 0} {
        continue
    }
    if {$loads - [llength $new_loads] + 1 > $fanout_limit} {
        error "eco: net $name has $loads loads, and its base loads alone pass the limit behind a buffer"
    }
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_2] eco_fanout_$fanout_buffers]
    set buffered [odb::dbNet_create [block] eco_fanout_net_$fanout_buffers]
    foreach iterm $new_loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    puts "eco: net $name has $loads loads, [llength $new_loads] of them new, which move behind [$buffer getName]"
    lappend new_cells $buffer
    lappend touched [$buffered getName]
    incr fanout_buffers
}
global_connect

# placement
# New cells start at the middle of the cells that they connect to and are legalized with every base cell held,
# so that only they move. The merge and register-file region was placed with room for them.
place_new_cells $new_cells
hold_base_cells $new_cells
detailed_placement
check_placement -verbose
release_base_cells

# clock and reset
# A new register takes a leaf of the tree that already clocks registers of its module, so no clock buffer is added,
# and a leaf of its reset tree.
foreach inst $new_registers {
    lappend touched [[join_clock_leaf $inst $tree_fanout] getName]
    lappend touched {*}[join_reset_leaf $inst $tree_fanout]
}

# scan
# Each new register goes into the chain behind its nearest register of the same clock, and the revision's chains
# are written out for the shift simulation.
set chains [read_scan_chains $::env(ECO_CHAINS_IN)]
foreach inst $new_registers {
    lassign [insert_into_chain $inst $chains] chains nets
    lappend touched {*}$nets
}
write_chain_table $::env(ECO_CHAINS_OUT) $chains

# timing on estimated wires, ahead of routing
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report_dir/setup_placed.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $report_dir/hold_placed.rpt

# incremental routing of the touched nets
# Every net whose pins changed loses its wires, so that the router connects it anew; the rest keep theirs.
set touched [lsort -unique $touched]
global_route -start_incremental
foreach name $touched {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

set detail_route_threads 8
set_thread_count $detail_route_threads
detailed_route -output_drc $report_dir/drc.rpt -verbose 1
set_thread_count $thread_count
set router_markers [count_markers $report_dir/drc.rpt]
set antennas [check_antennas -report_file $report_dir/antenna.rpt]

# fill, as in the base
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
lassign [count_cells] routed_cells fill_cells

save_stage route
write_corner_spefs $report_dir/routed

# what changed, against the base
set out [open $report_dir/changes.txt w]
puts $out "base_cells $base_cells"
puts $out "final_cells $routed_cells"
puts $out "new_cells [llength $eco_new_cells]"
puts $out "removed_cells [llength $eco_remove_cells]"
puts $out "reconnected_pins [llength $eco_reconnect]"
puts $out "new_registers [llength $new_registers]"
puts $out "fanout_buffers $fanout_buffers"
puts $out "touched_nets [llength $touched]"
close $out

stage_summary route [list cells_routed $routed_cells cells_fill $fill_cells new_cells [llength $eco_new_cells] \
    removed_cells [llength $eco_remove_cells] antennas_routed $antennas router_markers $router_markers]
