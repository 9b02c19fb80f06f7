source [file join [file dirname [info script]] setup.tcl]
source $root_dir/flow/lib/layout.tcl

set clock_tree_built 1
open_database hold
set report_dir $results_dir/finish
file mkdir $report_dir

# checks of the routed database
check_placement -verbose
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
lassign [count_cells] cells fill_cells

# The final database and DEF are written ahead of extraction, which would drop the router's patches.
save_stage finish

# timing on extracted wires
# The timer takes extracted parasitics only from a SPEF file.
write_corner_spefs $report_dir/$design
read_corner_spefs $report_dir/$design
read_constraints
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 20 -format full_clock_expanded \
        > $report_dir/setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 20 -format full_clock_expanded \
        > $report_dir/hold_$corner.rpt
}
report_clock_latency > $report_dir/latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

set figures [list cells $cells cells_fill $fill_cells antennas $antennas]
lappend figures {*}[slack_figures]
stage_summary finish $figures
