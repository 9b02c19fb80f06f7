# Hold at the fast corner on a list of register pins, with each path's arcs and the input delay's reference pin.
# The reference is chosen when the constraints are read, so RING_ORDER sets the order of the SPEF and the
# constraints (sign-off reads the SPEF first), and RING_STAGE reads the block as that stage of the flow does.
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set ::clock_tree_built 1
set corner_option {}

if {[info exists ::env(RING_STAGE)]} {
    set ::env(LAYOUT_NETLIST) /dev/null
    set ::env(LAYOUT_SDC) $::env(RING_SDC)
    set ::env(LAYOUT_RESULTS) [file normalize $::env(RING_DB)]
    set ::env(LAYOUT_THREADS) 1
    source $root/flow/chiloe_fmx/setup.tcl
    source $root/flow/lib/layout.tcl
    open_stage $::env(RING_STAGE) [file normalize $::env(RING_SPEF)]
    set corner_option {-corner fast}
} else {
    # libraries, as sign-off reads them at its fast corner
    read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach cell {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
        read_liberty $kit/sg13g2_sram/lib/${cell}_fast_1p32V_m55C.lib
    }
    read_db [file normalize $::env(RING_DB)]
    set order [expr {[info exists ::env(RING_ORDER)] ? $::env(RING_ORDER) : "spef_first"}]
    if {$order eq "spef_first"} {
        read_spef [file normalize $::env(RING_SPEF)]
        read_sdc [file normalize $::env(RING_SDC)]
    } elseif {$order eq "sdc_first"} {
        read_sdc [file normalize $::env(RING_SDC)]
        read_spef [file normalize $::env(RING_SPEF)]
    } else {
        puts "RING ERROR: RING_ORDER is $order"
        exit 1
    }
}
report_parasitic_annotation

# the reference pin that at_mean_arrival chose for each clock
foreach key [array names ::clock_arrival::chosen] {
    puts "RING REFERENCE $key"
}
if {![array exists ::clock_arrival::chosen]} {
    puts "RING REFERENCE none recorded"
}
puts "RING MEAN clk_line [format %.4f [mean_clock_arrival clk_line {*}[lrange $corner_option 1 end]]]"

# one path to each pin
set pins {}
set in [open $::env(RING_PINS)]
while {[gets $in line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend pins [string trim $line]
    }
}
close $in
if {![llength $pins]} {
    puts "RING ERROR: no pins in $::env(RING_PINS)"
    exit 1
}
set missed 0
foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts "RING ERROR: $name is not in the layout"
        incr missed
        continue
    }
    set path [find_timing_paths -path_delay min -to $pin -group_path_count 1 {*}$corner_option]
    if {$path eq ""} {
        puts "RING ERROR: $name has no hold path"
        incr missed
        continue
    }
    # read the path before the report, which frees it
    set line [format "RING SLACK %-40s %8.4f from %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
    report_checks -path_delay min -to $pin {*}$corner_option -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 4
    puts $line
}
exit [expr {$missed > 0}]
