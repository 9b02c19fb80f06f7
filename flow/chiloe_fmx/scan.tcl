source [file join [file dirname [info script]] setup.tcl]

open_stage floorplan
pad_eco_region

# first placement, for the register locations
global_placement -density $place_density

# scan units
# A synchronizer's first stage is stitched straight into its second, so that no chain ends on it and its output
# reaches no other register.
set units {}
set paired {}
set flops {}
foreach inst [[block] getInsts] {
    if {[is_flop $inst]} {
        lappend flops $inst
    }
}
foreach inst $flops {
    if {[regexp {(^|\.)stage1(\$|\\?\[|$)} [plain_name [$inst getName]]]} {
        set second [flop_on_net [[$inst findITerm Q] getNet] D]
        if {$second eq ""} {
            error "scan: synchronizer stage [plain_name [$inst getName]] drives no second stage"
        }
        dict set paired $inst $second
        dict set paired $second $inst
    }
}
foreach inst $flops {
    if {[dict exists $paired $inst] && ![regexp {stage1} [$inst getName]]} {
        continue
    }
    set members [list $inst]
    if {[dict exists $paired $inst]} {
        lappend members [dict get $paired $inst]
    }
    lassign [$inst getLocation] x y
    lappend units [list $members $x $y [clock_source [$inst findITerm CLK]]]
}

set line_units {}
set other_units {}
set other_clock ""
foreach unit $units {
    set clock [lindex $unit 3]
    if {$clock eq "clk_line"} {
        lappend line_units $unit
    } elseif {$other_clock eq "" || $clock eq $other_clock} {
        set other_clock $clock
        lappend other_units $unit
    } else {
        error "scan: registers on a third clock ($clock) need a chain plan of their own"
    }
}

proc flop_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 0]]
    }
    return $count
}

proc centroid {units} {
    set x 0.0
    set y 0.0
    foreach unit $units {
        set x [expr {$x + [lindex $unit 1]}]
        set y [expr {$y + [lindex $unit 2]}]
    }
    set count [expr {max(1, [llength $units])}]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# chain sizes
# The pclk registers end one chain behind a lockup latch, and that chain takes as many fewer clk_line registers.
set total [expr {[flop_count $line_units] + [flop_count $other_units]}]
set chain_size [expr {int(ceil(double($total) / $scan_chain_count))}]
set sizes {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    lappend sizes $chain_size
}
set short_size [expr {$chain_size - [flop_count $other_units]}]
set excess [expr {$chain_size * $scan_chain_count - $total}]
set sizes [lreplace $sizes 0 0 [expr {$short_size - $excess}]]

# regions
# The clk_line registers are cut into compact regions by repeated halving across the longer side, the short
# chain going to the half that holds the pclk registers.
proc bisect {units sizes anchor} {
    if {[llength $sizes] == 1} {
        return [list $units]
    }
    set xs {}
    set ys {}
    foreach unit $units {
        lappend xs [lindex $unit 1]
        lappend ys [lindex $unit 2]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set units [lsort -integer -index $axis $units]
    set half [expr {[llength $sizes] / 2}]

    set ordered [lsort -integer $sizes]
    if {[lindex $ordered 0] < [lindex $ordered 1]} {
        set short [lindex $ordered 0]
        set others [lrange $ordered 1 end]
        set middle [lindex $units [expr {[llength $units] / 2}] $axis]
        if {[lindex $anchor [expr {$axis - 1}]] < $middle} {
            set sizes [concat $short $others]
        } else {
            set sizes [concat $others $short]
        }
    }
    set low_sizes [lrange $sizes 0 [expr {$half - 1}]]
    set high_sizes [lrange $sizes $half end]

    set wanted [tcl::mathop::+ {*}$low_sizes]
    set count 0
    set cut 0
    foreach unit $units {
        if {$count >= $wanted} {
            break
        }
        incr count [llength [lindex $unit 0]]
        incr cut
    }
    return [concat \
        [bisect [lrange $units 0 [expr {$cut - 1}]] $low_sizes $anchor] \
        [bisect [lrange $units $cut end] $high_sizes $anchor]]
}

# serpentine through a region in an even number of strips, so that it starts and ends on its east side
proc serpentine {units} {
    if {[llength $units] == 0} {
        return {}
    }
    set xs {}
    set ys {}
    foreach unit $units {
        lappend xs [lindex $unit 1]
        lappend ys [lindex $unit 2]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
    set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
    set strips [expr {max(2, 2 * round(sqrt([llength $units] * double($height) / $width) / 2))}]
    set strip_height [expr {double($height + 1) / $strips}]
    set ordered {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members {}
        foreach unit $units {
            if {int(([lindex $unit 2] - [lindex $ys 0]) / $strip_height) == $strip} {
                lappend members $unit
            }
        }
        set direction [expr {$strip % 2 == 0 ? "-decreasing" : "-increasing"}]
        lappend ordered {*}[lsort -integer -index 1 $direction $members]
    }
    return $ordered
}

set regions [bisect $line_units $sizes [centroid $other_units]]

# chains, numbered from south to north to meet the scan pins in order
proc pin_y {name} {
    return [lindex [pin_center [[block] findBTerm $name]] 1]
}
set ports {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    lappend ports [list $index [expr {[pin_y scan_in\[$index\]] + [pin_y scan_out\[$index\]]}]]
}
set ports [lsort -integer -index 1 $ports]
set placed_regions {}
foreach region $regions {
    lappend placed_regions [list $region [lindex [centroid $region] 1] [flop_count $region]]
}
set placed_regions [lsort -real -index 1 $placed_regions]
set smallest [lindex [lsort -integer -index 2 $placed_regions] 0 2]

# stitching
set database [ord::get_db]
set chains {}
foreach port $ports placed $placed_regions {
    set index [lindex $port 0]
    lassign $placed region centre size
    set chain_units [serpentine $region]
    set tail {}
    if {$size == $smallest && [llength $other_units] > 0} {
        set tail [serpentine $other_units]
        set other_units {}
    }

    set scan_in [[block] findBTerm scan_in\[$index\]]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [new_net scan_in\[$index\]]
        $scan_in connect $previous
    }
    set chain {}
    set position 0
    foreach unit $chain_units {
        foreach inst [lindex $unit 0] {
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst scan_chain_${index}_$position]
            lappend chain $inst [lindex $unit 3]
            incr position
        }
        set last [lindex $unit 0 end]
    }

    if {[llength $tail] > 0} {
        # a latch open while clk_line is low holds the last clk_line bit over the clock skew to pclk
        set lockup [odb::dbInst_create [block] [$database findMaster $lockup_cell] scan_lockup_$index]
        set tie [odb::dbInst_create [block] [$database findMaster $tie_high_cell] scan_lockup_tie_$index]
        set tie_net [new_net scan_lockup_tie_${index}_net]
        [$tie findITerm L_HI] connect $tie_net
        [$lockup findITerm RESET_B] connect $tie_net
        [$lockup findITerm D] connect $previous
        [$lockup findITerm GATE_N] connect [[$last findITerm CLK] getNet]
        set previous [new_net scan_lockup_${index}_net]
        [$lockup findITerm Q] connect $previous
        foreach cell [list $lockup $tie] {
            $cell setLocation {*}[$last getLocation]
            $cell setPlacementStatus PLACED
        }
        lappend chain $lockup clk_line
        foreach unit $tail {
            foreach inst [lindex $unit 0] {
                [$inst findITerm SCD] connect $previous
                set previous [output_net $inst scan_chain_${index}_$position]
                lappend chain $inst [lindex $unit 3]
                incr position
            }
        }
    }

    # the scan output leaves its tie-low cell for a buffer of its own behind the last register
    set buffer [odb::dbInst_create [block] [$database findMaster $port_buffer_cell] scan_out_buffer_$index]
    [$buffer findITerm A] connect $previous
    $buffer setLocation {*}[[lindex $chain end-1] getLocation]
    $buffer setPlacementStatus PLACED
    set scan_out [[block] findBTerm scan_out\[$index\]]
    set tied [$scan_out getNet]
    $scan_out disconnect
    set output [new_net scan_out_$index]
    [$buffer findITerm X] connect $output
    $scan_out connect $output
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        } else {
            # Synthesis may share the tie-low net with macro test pins. It keeps them under a name of its own,
            # since a net named like the port would read as the port's to sign-off.
            $tied rename scan_out_tie_$index
        }
    }
    lappend chains $chain
}
global_connect

file mkdir $results_dir/stitch
write_scan_chains $results_dir/stitch/scan_chains.tsv $chains
set lengths [lmap chain $chains {expr {[llength $chain] / 2}}]
puts "scan: $scan_chain_count chains of $lengths cells, pclk registers behind a lockup latch"

save_stage stitch
