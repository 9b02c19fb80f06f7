source [file join [file dirname [info script]] setup.tcl]
source $root_dir/flow/lib/layout.tcl
source $root_dir/flow/lib/placement.tcl

# The estimates that the route stage repaired on read hold more hopefully than sign-off's extraction at the fast
# corner. The routed block is repaired once more on its own extraction, scaled as sign-off scales it; the delay
# cells are legalized with every other cell held, and only their nets are routed again.
set clock_tree_built 1
open_stage route $results_dir/route/routed
set report_dir $results_dir/hold
file mkdir $report_dir
set hold_before [worst_slack -min -corner fast]
set setup_before [worst_slack -max -corner slow]

# With the cut resistances that the extraction now takes, and the constraints read after it, sign-off reads the
# worst hold endpoints within 0.005 ns of this extraction, the registers behind the ring inputs too. The margins
# are that difference and the 0.02 ns that sign-off is to keep.
set routed_register_margin 0.03
set routed_sram_margin 0.03

set cells_before [lmap inst [[block] getInsts] {$inst getName}]
set masters_before [dict create {*}[concat {*}[lmap inst [[block] getInsts] {list [$inst getName] [[$inst getMaster] getName]}]]]
remove_fillers
global_route -start_incremental

# scan inputs
# Each scan input reaches the first register of its chain through a delay cell. The flow repairs hold in
# functional mode, where scan_in carries nothing, so no repair sees these paths, and with the shift mode's
# minimum input delay of 0 ns one of them met hold by only 0.004 ns at sign-off. The cells go in here, with the
# hold cells, so that only their own nets are routed again.
foreach bterm [[block] getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set index [regsub -all {[^0-9]} [$bterm getName] ""]
    set level [list [$bterm getNet]]
    set heads [dict create]
    while {[llength $level] > 0} {
        set next {}
        foreach net $level {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm X] getNet]
                } else {
                    dict lappend heads [$net getName] [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                }
            }
        }
        set level $next
    }
    dict for {net_name pins} $heads {
        insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell sg13g2_dlygate4sd3_1 \
            -buffer_name scan_in_delay_$index -net_name scan_in_delayed_$index
    }
}

# Slew and load are repaired once more on the routed extraction too, since detours through the decoders' crowded
# rows left a few nets over the limits that the estimates of global routing kept.
repair_design

# setup on the routed extraction
# A net that must cross a column of SRAMs can be routed several times its placed length, around the column, which
# the global routes did not show. Setup is repaired here by sizing and buffering alone, since a move that rewires an
# unchanged cell would leave its old routes in place.
set routed_setup_margin 0.05
repair_timing -setup -setup_margin $routed_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_cell_moves -skip_placing_again
repair_hold_margins $routed_register_margin $routed_sram_margin $hold_uncertainty -skip_size_down

# cells that the repair added or resized, and the nets on their pins
set changed {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![is_supply $iterm]} {
            lappend touched $net
        }
    }
}
puts "hold: [llength $changed] cells added or resized on [llength [lsort -unique $touched]] nets"

hold_base_cells $changed
detailed_placement
check_placement -verbose
release_base_cells
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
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

# fill, as in the route stage
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
lassign [count_cells] cells fill_cells

save_stage hold

stage_summary hold [list cells $cells cells_fill $fill_cells cells_changed [llength $changed] \
    hold_slack_routed_ns [format %.3f $hold_before] setup_slack_routed_ns [format %.3f $setup_before] \
    antennas $antennas router_markers $router_markers]
