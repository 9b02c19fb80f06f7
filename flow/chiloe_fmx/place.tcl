source [file join [file dirname [info script]] setup.tcl]

open_stage stitch
pad_eco_region

# reset and scan enable trees
# Each reset must reach every register of its domain within a clk_line period, which repair does not time, so the
# resets and scan_en get buffer trees by location, kept as built.
set index 0
foreach net [reset_nets $tree_least_loads] {
    lassign [build_buffer_tree $net reset_tree_$index $tree_leaf_cell $tree_trunk_cell $tree_fanout] buffers levels
    puts "place: reset tree $index, $buffers buffers in $levels levels"
    incr index
}
lassign [build_buffer_tree [[block] findNet scan_en] scan_enable_tree $tree_leaf_cell $tree_trunk_cell $tree_fanout] \
    buffers levels
puts "place: scan enable tree, $buffers buffers in $levels levels"
global_connect

# The ring regions guided the first placement, which put the port registers into their bands. Left in place here,
# they would pack the ring logic under the codeword-buffer row and overflow the routing across that row.
foreach group [[block] getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [[block] getRegions] {
    odb::dbRegion_destroy $region
}

# global placement, from the stitched places
# Timing-driven placement leaves the netlist alone: the buffers that it adds on its rough early places were kept
# before, some 6,000 of them, where the repair after placement needs far fewer.
global_placement -skip_initial_place -timing_driven -keep_resize_below_overflow 0 -density $place_density

# spare cells, on the places that global placement left
source $flow_dir/spares.tcl
insert_spares $spare_plan

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup

# detailed placement
# The improvement moves cells after repair, so a last repair of slew and load follows it.
detailed_placement
improve_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# The pin-side registers were held during placement and are free again for the clock tree and repair.
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![string match RM_IHPSG13_* [[$inst getMaster] getName]]
            && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# reports
set report_dir $results_dir/place
file mkdir $report_dir
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    > $report_dir/setup_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
tee -file $report_dir/area.rpt -variable area_report {report_design_area}

# supply drop estimate, from the assumed chip feeds, at the slow corner with an activity of 0.2
set_power_activity -global -activity 0.2
report_power -corner slow > $report_dir/power.rpt
set feeds [open $results_dir/floorplan/supply_feeds.csv]
gets $feeds
while {[gets $feeds line] >= 0} {
    lassign [split $line ,] net layer x y
    lappend sources($net) "$x, $y, $top_strap_width, [expr {$net eq "VDD" ? $slow_supply : 0.0}]"
}
close $feeds
foreach net {VDD VSS} {
    set file $report_dir/sources_$net.csv
    set out [open $file w]
    puts $out [join $sources($net) \n]
    close $out
    tee -file $report_dir/ir_$net.rpt -variable ir_report($net) [list analyze_power_grid -net $net -corner slow -vsrc $file]
}

set out [open $report_dir/summary.txt w]
puts $out [format "setup_wns_slow_ns %.3f" [worst_negative_slack -max -corner slow]]
puts $out [format "setup_tns_slow_ns %.3f" [total_negative_slack -max -corner slow]]
puts $out [format "setup_worst_slack_slow_ns %.3f" [worst_slack -max -corner slow]]
regexp {([0-9.]+)% utilization} $area_report all utilization_pct
puts $out "utilization_pct $utilization_pct"
foreach net {VDD VSS} {
    regexp {Percentage drop\s*:\s*([0-9.]+)} $ir_report($net) all drop
    puts $out "ir_drop_${net}_pct $drop"
}
close $out

save_stage place
