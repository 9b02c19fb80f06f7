set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/chiloe_fmx/setup.tcl
source $root/flow/lib/layout.tcl
set misses 0

proc miss {text} {
    incr ::misses
    puts "SCAN MISS: $text"
}

# routed block, its extraction ahead of the constraints as sign-off reads them
set clock_tree_built 1
open_database finish
read_corner_spefs $results_dir/finish/$design
read_sdc $sdc_file

# The shift mode holds scan_en high, so no mode times its edges after the last shift and after the capture clock.
# Here it is freed and driven within the scan port budget of both clocks, as the scan inputs are.
unset_case_analysis [get_ports scan_en]
foreach clock {clk_line pclk} {
    set reference [at_mean_arrival $clock]
    set_input_delay {*}$reference -max $scan_delay -add_delay [get_ports scan_en]
    set_input_delay {*}$reference -min 0.0 -add_delay [get_ports scan_en]
}

# test enables of the clock gates and scan enables of the flops, less the tied pins of unused spares
proc driven_by_tie {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {[string match sg13g2_tie* [get_property [get_property $driver instance] ref_name]]} {
            return 1
        }
    }
    return 0
}

set groups(gates) {}
set groups(flops) {}
foreach {group pattern} {gates sg13g2_slgcp_1 flops sg13g2_sdf*} {
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ $pattern" *] -filter "lib_pin_name == SCE"] {
        if {![driven_by_tie $pin]} {
            lappend groups($group) $pin
        }
    }
    puts "SCAN PINS $group [llength $groups($group)]"
    if {![llength $groups($group)]} {
        miss "no SCE pin of $pattern"
    }
}

# every pin must have a setup and a hold path from scan_en at both corners
foreach corner $corners {
    foreach {side check} {max setup min hold} {
        foreach group {gates flops} {
            set pins $groups($group)
            set worst {}
            foreach path [find_timing_paths -to $pins -path_delay $side -corner $corner \
                    -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 1] {
                set name [get_full_name [get_property $path endpoint]]
                set slack [get_property $path slack]
                if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
                    dict set worst $name $slack
                }
            }
            set unreached [expr {[llength $pins] - [dict size $worst]}]
            if {$unreached} {
                miss "$corner $check: $unreached of [llength $pins] SCE pins of the $group have no path from scan_en"
            }
            if {![dict size $worst]} {
                continue
            }
            set failing 0
            set least {}
            dict for {name slack} $worst {
                if {$slack < 0} {
                    incr failing
                }
                if {$least eq "" || $slack < [lindex $least 1]} {
                    set least [list $name $slack]
                }
            }
            lassign $least pin slack
            puts [format "SCAN %-4s %-5s %-5s %5d pins, worst %8.3f ns at %s" $corner $check $group [dict size $worst] $slack $pin]
            if {$failing} {
                miss "$corner $check: $failing SCE pins of the $group fail, the worst by [format %.3f $slack] ns"
            }
        }
    }
}

if {$misses} {
    puts "SCAN FAIL: $misses misses"
    exit 1
}
puts "SCAN PASS"
