# Hold at the fast corner on named endpoints of a routed block, with the clock arrival at each end of the path.
# The endpoints are the ten (or HOLD_COUNT) worst of a sign-off run's timing table (HOLD_TABLE), a list (HOLD_ENDPOINTS), or else
# the ten worst by this timer.
source [file join [file dirname [info script]] .. flow chiloe_fmx setup.tcl]

set corners {fast}
read_libraries
read_db [file normalize $::env(HOLD_DB)]
set clock_tree_built 1
read_spef -corner fast [file normalize $::env(HOLD_SPEF)]
read_sdc [file normalize $::env(HOLD_SDC)]
set mode [file rootname [file tail $::env(HOLD_SDC)]]

# endpoints
set endpoints {}
if {[info exists ::env(HOLD_TABLE)]} {
    set rows {}
    set in [open $::env(HOLD_TABLE)]
    while {[gets $in line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq "min" && [lindex $fields 2] eq "hold"} {
            lappend rows [list [lindex $fields 4] [lindex $fields 5]]
        }
    }
    close $in
    set count [expr {[info exists ::env(HOLD_COUNT)] ? $::env(HOLD_COUNT) : 10}]
    foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
        lappend endpoints [lindex $row 1]
        set judged([lindex $row 1]) [lindex $row 0]
    }
} elseif {[info exists ::env(HOLD_ENDPOINTS)]} {
    set in [open $::env(HOLD_ENDPOINTS)]
    while {[gets $in line] >= 0} {
        if {[string trim $line] ne "" && ![string match #* $line]} {
            lappend endpoints [string trim $line]
        }
    }
    close $in
} else {
    # ten a path group, then the ten worst of them all
    set rows {}
    foreach path [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1] {
        lappend rows [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
        lappend endpoints [lindex $row 1]
    }
}
if {[llength $endpoints] == 0} {
    puts "HOLD ERROR: no endpoints read"
    exit 1
}

# one clock-expanded path to each endpoint, and a line for the table
set report [open $::env(HOLD_OUT) w]
set missed 0
foreach endpoint $endpoints {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
        set pin [get_ports -quiet $endpoint]
    }
    if {$pin eq ""} {
        puts "HOLD ERROR: $mode endpoint $endpoint is not in the layout"
        incr missed
        continue
    }
    set path [find_timing_paths -path_delay min -to $pin -group_path_count 1]
    if {$path eq ""} {
        puts "HOLD ERROR: $mode endpoint $endpoint has no hold path"
        incr missed
        continue
    }
    with_output_to_variable text {report_checks -path_delay min -to $pin -format full_clock_expanded -digits 4}
    puts $report $text

    # the launching and capturing clock pins are the last clock lines before the data and before the uncertainty
    set launch "-"
    set capture "-"
    set data 0
    foreach line [split $text \n] {
        if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)/(CLK|A_CLK|B_CLK)\s} $line all delay time name pin_name] ||
            [regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)/(CLK|A_CLK|B_CLK)\s} $line all delay time name pin_name]} {
            if {$data == 0} {
                set launch $time
            } else {
                set capture $time
            }
        }
        if {[string match "*data arrival time*" $line]} {
            set data 1
        }
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    # sign-off's own slack, where its table named the endpoint; the timer here reads the flow's Liberty
    set judged_slack [expr {[info exists judged($endpoint)] ? [format %.4f $judged($endpoint)] : "-"}]
    puts [format "HOLD %s %-60s %8.4f sign-off %s launch %s capture %s from %s" $mode $endpoint $slack $judged_slack \
        $launch $capture $start]
    if {$slack < 0} {
        puts "HOLD MISS: $mode $endpoint [format %.4f $slack]"
        incr missed
    }
}
close $report
exit [expr {$missed > 0}]
