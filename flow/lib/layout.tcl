# Options that only the team's router takes are kept in tools/hooks, one file a step, so that these scripts run on
# plain OpenROAD too. A hook sets variables at the top level and may run commands of its own.
proc source_hook {name} {
    set hook [file join $::root_dir tools hooks $name.tcl]
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

proc count_cells {} {
    set cells 0
    set fill 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            incr fill
        } else {
            incr cells
        }
    }
    return [list $cells $fill]
}

proc stage_summary {stage values} {
    set out [open $::results_dir/$stage/summary.txt w]
    foreach {name value} $values {
        puts $out "$name $value"
    }
    close $out
}

# worst slack and total negative slack of setup and hold at each corner
proc slack_figures {} {
    set figures {}
    foreach corner $::corners {
        foreach {check side} {setup max hold min} {
            lappend figures ${check}_slack_${corner}_ns [format %.3f [worst_slack -$side -corner $corner]] \
                ${check}_tns_${corner}_ns [format %.3f [total_negative_slack -$side -corner $corner]]
        }
    }
    return $figures
}

proc count_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}

# SRAM clock pins, taken off their nets
proc detach_macro_clocks {} {
    set detached {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend detached $iterm
                $iterm disconnect
            }
        }
    }
    return $detached
}

# registers that take the read data of an SRAM clock pin, as the wrappers name them; a write port of a two-port
# SRAM has none and takes those of the other port
proc macro_readers {iterm} {
    set name [[$iterm getInst] getName]
    set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
    set port [string tolower [string index [[$iterm getMTerm] getName] 0]]
    set patterns [list $wrapper.read_data*]
    if {[[$iterm getInst] findITerm B_CLK] ne "NULL"} {
        set other [expr {$port eq "a" ? "b" : "a"}]
        set patterns [list $wrapper.${port}_read_data* $wrapper.${other}_read_data*]
    }
    # tie cells take the name of the register that they serve, so only cells with a clock pin count
    foreach pattern $patterns {
        set readers {}
        foreach cell [get_cells -quiet $pattern] {
            set inst [[block] findInst [get_full_name $cell]]
            if {[$inst findITerm CLK] ne "NULL"} {
                lappend readers $inst
            }
        }
        if {[llength $readers] > 0} {
            return $readers
        }
    }
    return {}
}

# loads of a net other than buffers and antenna diodes
proc bare_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        set cell [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && ![string match sg13g2_buf_* $cell] && ![string match sg13g2_antenna* $cell]} {
            incr loads
        }
    }
    return $loads
}

# Setup repair takes out buffers that do not pay for themselves, port buffers too, so these are kept as placed.
proc keep_port_buffers {} {
    set kept 0
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [lsearch {POWER GROUND} [$net getSigType]] >= 0} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
                incr kept
            }
        }
    }
    return $kept
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# net that drives a buffer or clock gate of the tree, or NULL above its root
proc net_above {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set cell [[$driver getMaster] getName]
            if {[string match sg13g2_buf_* $cell]} {
                return [[$driver findITerm A] getNet]
            }
            if {[string match sg13g2_slgcp_* $cell]} {
                return [[$driver findITerm CLK] getNet]
            }
        }
    }
    return NULL
}

proc gated_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# nets of the tree above the leaves of an SRAM pin's read registers, level by level, each level nearest first
proc levels_above_readers {iterm} {
    set nets {}
    foreach reader [macro_readers $iterm] {
        set net [[$reader findITerm CLK] getNet]
        if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set levels {}
    while {[llength $nets] > 0} {
        set above {}
        foreach net $nets {
            set parent [net_above $net]
            if {$parent eq "NULL" || [lsearch -exact -index 1 $above $parent] >= 0} {
                continue
            }
            foreach candidate [$parent getITerms] {
                if {[$candidate isOutputSignal]} {
                    set box [[$candidate getInst] getBBox]
                }
            }
            lappend above [list [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}] $parent]
        }
        set above [lsort -integer -index 0 $above]
        # The read registers sit behind their port's clock gate, and the macro must never be clocked from
        # below it, so the levels below the gate are dropped.
        if {[llength [lmap net $nets {expr {[gated_net $net] ? $net : [continue]}}]] > 0} {
            set levels {}
        }
        lappend levels [lmap item $above {lindex $item 1}]
        set nets [lindex $levels end]
    }
    return $levels
}

# Each SRAM clock pin joins the tree on the nearest net with room one level or more above the leaves of its read
# registers, so that the macro is clocked ahead of the registers that capture its data.
proc attach_macro_clocks {detached fanout} {
    foreach iterm $detached {
        set chosen NULL
        foreach level [levels_above_readers $iterm] {
            foreach net $level {
                if {[net_loads $net] < $fanout} {
                    set chosen $net
                    break
                }
            }
            if {$chosen ne "NULL"} {
                break
            }
        }
        if {$chosen eq "NULL"} {
            error "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] found no net with room above its read registers"
        }
        $iterm connect $chosen
    }
}

# An SRAM clock pin whose net is driven from farther than the reach takes a clock buffer of its own beside it, as
# the nets near it can be full: one such pin hung from a net driven 720 um away had 0.78 ns of clock slew against
# its limit of 0.60 ns.
proc buffer_far_macro_clocks {detached reach_um buffer_cell} {
    set index 0
    foreach iterm $detached {
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance ""
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver_box [[$candidate getInst] getBBox]
                set distance [expr {abs([$driver_box xMin] - $pin_x) + abs([$driver_box yMin] - $pin_y)}]
            }
        }
        if {$distance eq "" || $distance <= $reach_um * 1000} {
            continue
        }
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        insert_buffer -load_pins [get_pins $name] -buffer_cell $buffer_cell \
            -buffer_name sram_clock_buffer_$index -net_name sram_clock_net_$index
        # at the pin, from where legalization moves it to the nearest free site
        set buffer NULL
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set buffer [$candidate getInst]
            }
        }
        $buffer setLocation $pin_x $pin_y
        puts "clock: $name was [format %.0f [expr {$distance / 1000.0}]] um from its driver and takes [$buffer getName]"
        incr index
    }
}

# arrival of the rising clk_line edge at a pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\(clk_line \^\) r ([-0-9.]+):([-0-9.]+)} $text all early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# least time by which an SRAM clock pin is ahead of its read registers, over the corners
proc macro_clock_advance {iterm} {
    set macro_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set advance ""
    foreach corner $::corners {
        set macro_time [clock_arrival $macro_pin $corner]
        foreach reader [macro_readers $iterm] {
            set reader_pin [get_pins [$reader getName]/CLK]
            set margin [expr {[clock_arrival $reader_pin $corner] - $macro_time}]
            if {$advance eq "" || $margin < $advance} {
                set advance $margin
            }
        }
    }
    return $advance
}

# An SRAM clock pin that is ahead of one of its read registers by less than the margin tries the other nets with
# room, level by level up the tree, and keeps the first on which it has the margin, else the best.
proc raise_late_macro_clocks {detached fanout margin} {
    foreach iterm $detached {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set best [macro_clock_advance $iterm]
        set best_net [$iterm getNet]
        foreach level [levels_above_readers $iterm] {
            foreach net $level {
                if {$best >= $margin} {
                    break
                }
                if {$net eq [$iterm getNet] || [net_loads $net] >= $fanout} {
                    continue
                }
                $iterm disconnect
                $iterm connect $net
                estimate_parasitics -placement
                set advance [macro_clock_advance $iterm]
                if {$advance > $best} {
                    set best $advance
                    set best_net $net
                }
            }
        }
        if {[$iterm getNet] ne $best_net} {
            $iterm disconnect
            $iterm connect $best_net
            estimate_parasitics -placement
        }
        if {$best < 0} {
            puts "clock: $name still arrives [format %.3f [expr {-$best}]] ns after its read registers"
        } else {
            puts "clock: $name is ahead of its read registers by [format %.3f $best] ns"
        }
    }
}

# Hold repair with a small margin at register inputs and a larger one at SRAM inputs, whose hold reads worse at
# sign-off than on the flow's wires. The SRAMs' extra margin stands as hold uncertainty on their clock pins for
# the repair alone.
proc repair_hold_margins {register_margin sram_margin clock_hold_uncertainty args} {
    set sram_clock_pins {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend sram_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    set extra [expr {$clock_hold_uncertainty + $sram_margin - $register_margin}]
    set_clock_uncertainty -hold $extra $sram_clock_pins
    repair_timing -hold -hold_margin $register_margin {*}$args
    unset_clock_uncertainty -hold $sram_clock_pins
}

# Sign-off extracts the slow corner with 1.12 times the capacitance and the fast one with 0.88 times, which the
# estimates do not foretell. Each corner reads the block's own extraction, scaled so in the SPEF's unit.
proc write_corner_spefs {prefix} {
    foreach {layer ohms} $::cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $prefix.spef
    foreach corner $::corners {
        set in [open $prefix.spef]
        set out [open ${prefix}_$corner.spef w]
        while {[gets $in line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line all value unit]} {
                puts $out "*C_UNIT [expr {$value * $::corner_capacitance_scale($corner)}] $unit"
                break
            }
            puts $out $line
        }
        fcopy $in $out
        close $in
        close $out
    }
    file delete $prefix.spef
}

proc read_corner_spefs {prefix} {
    foreach corner $::corners {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}

# Other cells are locked while new or changed ones are legalized, so only these move.
proc hold_base_cells {new_cells} {
    set ::held_cells {}
    foreach inst [[block] getInsts] {
        if {[lsearch -exact $new_cells $inst] >= 0} {
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::held_cells $inst
        }
    }
}

proc release_base_cells {} {
    foreach inst $::held_cells {
        $inst setPlacementStatus PLACED
    }
    set ::held_cells {}
}
