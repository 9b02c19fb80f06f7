proc swap_scan_flops {} {
    set database [ord::get_db]
    set scan_enable [[block] findNet scan_en]
    array set twin $::scan_flops
    set count 0
    foreach inst [[block] getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![info exists twin($master_name)]} {
            continue
        }
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        set origin [$inst getOrigin]
        set orient [$inst getOrient]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![is_supply $iterm]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }

        # the kit's scan flops add SCD and SCE pins, so the master cannot simply be swapped
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create [block] [$database findMaster $twin($master_name)] $name]
        foreach {term net} $connections {
            [$scan_inst findITerm $term] connect $net
        }
        [$scan_inst findITerm SCE] connect $scan_enable
        if {$status ne "NONE" && $status ne "UNPLACED"} {
            $scan_inst setOrient $orient
            $scan_inst setOrigin {*}$origin
            $scan_inst setPlacementStatus $status
        }
        incr count
    }
    return $count
}

proc scan_flop_cells {} {
    set cells {}
    foreach {plain scan} $::scan_flops {
        lappend cells $scan
    }
    return $cells
}

proc write_scan_chains {file_name chains} {
    set out [open $file_name w]
    puts $out "chain\tscan_in\tscan_out\tposition\tinstance\tcell\tclock"
    set index 0
    foreach chain $chains {
        set position 0
        foreach {inst clock} $chain {
            puts $out "$index\tscan_in\[$index\]\tscan_out\[$index\]\t$position\t[plain_name [$inst getName]]\t[[$inst getMaster] getName]\t$clock"
            incr position
        }
        incr index
    }
    close $out
}

# clock of each register, traced back to its port through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [expr {$inverted ? "~" : ""}][[lindex $ports 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set cell [[$driver getMaster] getName]
        switch -glob $cell {
            sg13g2_*gcp_* {set input CLK}
            sg13g2_buf_* {set input A}
            sg13g2_inv_* {
                set input A
                set inverted [expr {!$inverted}]
            }
            default {
                return "unknown"
            }
        }
        set net [[$driver findITerm $input] getNet]
    }
    return "unknown"
}

proc flop_on_net {net term} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq $term && [is_flop [$iterm getInst]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc new_net {name} {
    return [odb::dbNet_create [block] $name]
}

proc output_net {inst name} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net $name]
        $iterm connect $net
    }
    return $net
}
