source [file join [file dirname [info script]] placement.tcl]
source [file join [file dirname [info script]] scan.tcl]

# The database escapes the brackets of flattened names, which the patch writes plain.
proc db_name {name} {
    if {[string first \\ $name] >= 0} {
        return $name
    }
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[block] findInst [db_name $name]]
    }
    return $inst
}

# the first name PREFIX_N that no net has, since a later stepping's layout holds the earlier ones' nets
proc free_net_name {prefix} {
    set index 0
    while {[[block] findNet ${prefix}_$index] ne "NULL"} {
        incr index
    }
    return ${prefix}_$index
}

proc find_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        set net [[block] findNet [db_name $name]]
    }
    return $net
}

# new nets and cells, moved pins and dead cells; returns the names of the nets whose pins changed
proc apply_patch {new_nets new_cells reconnect remove} {
    set database [ord::get_db]
    set touched {}
    foreach name $new_nets {
        lappend touched [[odb::dbNet_create [block] [db_name $name]] getName]
    }
    foreach entry $new_cells {
        lassign $entry name master_name connections
        set master [$database findMaster $master_name]
        if {$master eq "NULL"} {
            error "eco: $name needs the cell $master_name, which the libraries lack"
        }
        set inst [odb::dbInst_create [block] $master [db_name $name]]
        foreach {pin net_name} $connections {
            # a register's clock pin joins a leaf of the tree after placement
            if {[lindex $net_name 0] eq "clock"} {
                continue
            }
            set net [find_net $net_name]
            if {$net eq "NULL"} {
                error "eco: $name/$pin wants the net $net_name, which the base lacks"
            }
            [$inst findITerm $pin] connect $net
            lappend touched [$net getName]
        }
    }
    foreach entry $reconnect {
        lassign $entry inst_name pin net_name
        set inst [find_inst $inst_name]
        if {$inst eq "NULL"} {
            error "eco: no cell $inst_name to reconnect"
        }
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            lappend touched [$old getName]
        }
        set net [find_net $net_name]
        if {$net eq "NULL"} {
            error "eco: $inst_name/$pin wants the net $net_name, which the base lacks"
        }
        $iterm disconnect
        $iterm connect $net
        lappend touched [$net getName]
    }
    foreach name $remove {
        set inst [find_inst $name]
        if {$inst eq "NULL"} {
            error "eco: no cell $name to remove"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![is_supply $iterm]} {
                lappend touched [$net getName]
            }
        }
        odb::dbInst_destroy $inst
    }

    # nets that lost every pin go too
    set kept {}
    foreach name [lsort -unique $touched] {
        set net [[block] findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        } else {
            lappend kept $name
        }
    }
    return $kept
}

# each new register becomes its scan twin, with its connections; returns the new instances
proc swap_new_registers {names} {
    set database [ord::get_db]
    array set twin $::scan_flops
    set swapped {}
    foreach name $names {
        set inst [find_inst $name]
        set master_name [[$inst getMaster] getName]
        if {![info exists twin($master_name)]} {
            error "eco: register $name is a $master_name, which has no scan twin"
        }
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![is_supply $iterm]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set db_name [$inst getName]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create [block] [$database findMaster $twin($master_name)] $db_name]
        foreach {term net} $connections {
            [$scan_inst findITerm $term] connect $net
        }
        lappend swapped $scan_inst
    }
    return $swapped
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell starts at the mean place of the placed cells and ports on its nets; a few rounds settle chains of
# new cells. Nets of more than 16 pins, such as resets, are left out of the mean.
proc place_new_cells {cells} {
    set placed {}
    for {set round 0} {$round < 4} {incr round} {
        foreach inst $cells {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [is_supply $iterm] || [llength [$net getITerms]] > 16} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} {
                        continue
                    }
                    if {[lsearch -exact $cells $other_inst] >= 0 && [lsearch -exact $placed $other_inst] < 0} {
                        continue
                    }
                    lassign [inst_center $other_inst] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
                foreach bterm [$net getBTerms] {
                    lassign [pin_center $bterm] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
            if {$count == 0} {
                continue
            }
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            if {[lsearch -exact $placed $inst] < 0} {
                lappend placed $inst
            }
        }
    }
    foreach inst $cells {
        if {[lsearch -exact $placed $inst] < 0} {
            error "eco: [$inst getName] has no placed neighbour to start from"
        }
    }
}

# clock gates between a clock pin and the root of its tree, nearest first
proc clock_gates_above {iterm} {
    set gates {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        switch -glob [[$driver getMaster] getName] {
            sg13g2_*gcp_* {
                lappend gates [$driver getName]
                set net [[$driver findITerm CLK] getNet]
            }
            sg13g2_buf_* {set net [[$driver findITerm A] getNet]}
            default {break}
        }
    }
    return $gates
}

# A new register joins the nearest leaf of the tree with room that already clocks registers of its own module,
# or else registers of the same clock. No buffer is added. A leaf behind a clock gate counts only for registers
# behind the same gates, so that a new free-running register never lands on a gated leaf.
proc join_clock_leaf {inst fanout {name ""} {clock ""}} {
    if {$name eq ""} {
        set name [$inst getName]
    }
    set prefix [string range $name 0 [string last . [lindex [split $name \$] 0]]]
    set siblings {}
    foreach other [[block] getInsts] {
        if {$other ne $inst && [string match "$prefix*" [$other getName]] && [is_flop $other]
                && ($clock eq "" || [clock_source [$other findITerm CLK]] eq $clock)} {
            lappend siblings $other
        }
    }
    if {[llength $siblings] == 0} {
        error "eco: no register of $prefix on clock $clock to take a clock leaf from"
    }
    set source [clock_source [[lindex $siblings 0] findITerm CLK]]
    set gating [clock_gates_above [[lindex $siblings 0] findITerm CLK]]
    set leaves {}
    foreach sibling $siblings {
        set net [[$sibling findITerm CLK] getNet]
        if {$net ne "NULL" && [lsearch -exact $leaves $net] < 0 && [clock_gates_above [$sibling findITerm CLK]] eq $gating} {
            lappend leaves $net
        }
    }
    set chosen [nearest_leaf_with_room $inst $leaves $fanout]
    if {$chosen eq "NULL"} {
        set leaves {}
        foreach other [[block] getInsts] {
            if {$other eq $inst || ![is_flop $other]} {
                continue
            }
            set iterm [$other findITerm CLK]
            set net [$iterm getNet]
            if {$net ne "NULL" && [lsearch -exact $leaves $net] < 0 && [clock_source $iterm] eq $source
                    && [clock_gates_above $iterm] eq $gating} {
                lappend leaves $net
            }
        }
        set chosen [nearest_leaf_with_room $inst $leaves $fanout]
    }
    if {$chosen eq "NULL"} {
        error "eco: no leaf of the $source tree has room for $name"
    }
    [$inst findITerm CLK] connect $chosen
    return $chosen
}

proc nearest_leaf_with_room {inst leaves fanout} {
    lassign [inst_center $inst] x y
    set best NULL
    set best_distance 0
    foreach net $leaves {
        if {[net_loads $net] >= $fanout} {
            continue
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            continue
        }
        lassign [inst_center $driver] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# scan chains as the stitch stage wrote them: a list of chains, each a list of {instance cell clock}
proc read_scan_chains {file_name} {
    set chains {}
    set in [open $file_name]
    gets $in
    while {[gets $in line] >= 0} {
        lassign [split $line \t] chain scan_in scan_out position instance cell clock
        while {[llength $chains] <= $chain} {
            lappend chains {}
        }
        set members [lindex $chains $chain]
        lappend members [list $instance $cell $clock]
        lset chains $chain $members
    }
    close $in
    return $chains
}

proc write_chain_table {file_name chains} {
    set out [open $file_name w]
    puts $out "chain\tscan_in\tscan_out\tposition\tinstance\tcell\tclock"
    set index 0
    foreach chain $chains {
        set position 0
        foreach member $chain {
            lassign $member instance cell clock
            puts $out "$index\tscan_in\[$index\]\tscan_out\[$index\]\t$position\t$instance\t$cell\t$clock"
            incr position
        }
        incr index
    }
    close $out
}

# A new register goes behind the nearest register of its clock whose successor has the same clock, so that the
# chain crosses no lockup latch there. Returns the chains and the nets whose pins changed.
proc insert_into_chain {inst chains} {
    set source [clock_source [$inst findITerm CLK]]
    lassign [inst_center $inst] x y
    set best {}
    set best_distance 0
    set chain_index 0
    foreach chain $chains {
        for {set position 0} {$position < [llength $chain] - 1} {incr position} {
            lassign [lindex $chain $position] name cell clock
            lassign [lindex $chain [expr {$position + 1}]] next_name next_cell next_clock
            if {$clock ne $source || $next_clock ne $source} {
                continue
            }
            set member [find_inst $name]
            lassign [inst_center $member] member_x member_y
            set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $chain_index $position $member [find_inst $next_name]]
                set best_distance $distance
            }
        }
        incr chain_index
    }
    if {$best eq ""} {
        error "eco: no chain position of clock $source for [$inst getName]"
    }
    lassign $best chain_index position member successor

    # successor's scan input moves to the new register's output
    set scan_data [[$successor findITerm SCD] getNet]
    set output [output_net $inst [$inst getName]_scan]
    [$successor findITerm SCD] disconnect
    [$successor findITerm SCD] connect $output
    [$inst findITerm SCD] connect $scan_data
    set scan_enable [join_scan_enable_leaf $inst $::tree_fanout]

    set chain [lindex $chains $chain_index]
    set chain [linsert $chain [expr {$position + 1}] [list [plain_name [$inst getName]] [[$inst getMaster] getName] $source]]
    lset chains $chain_index $chain
    puts "eco: [plain_name [$inst getName]] enters chain $chain_index after [plain_name [$member getName]], [format %.1f [microns $best_distance]] um away"
    return [list $chains [list [$scan_data getName] [$output getName] $scan_enable]]
}

# nets below a root, through buffers, that reach a pin of a register directly
proc tree_leaves {root pin} {
    set leaves {}
    set level [list $root]
    for {set depth 0} {$depth < 32 && [llength $level] > 0} {incr depth} {
        set next {}
        foreach net $level {
            set leaf 0
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set cell [$load getInst]
                if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
                    set output [[$cell findITerm X] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                } elseif {[[$load getMTerm] getName] eq $pin && [is_flop $cell]} {
                    set leaf 1
                }
            }
            if {$leaf} {
                lappend leaves $net
            }
        }
        set level $next
    }
    return $leaves
}

# A new register's reset comes from the patch as the net that its reset tree starts from; it moves to the nearest
# leaf of that tree with room, as the registers of the base are wired.
proc join_reset_leaf {inst fanout} {
    set iterm [$inst findITerm RESET_B]
    set root [$iterm getNet]
    if {$root eq "NULL"} {
        error "eco: [$inst getName] has no reset net from the patch"
    }
    set leaves [lsearch -all -inline -not -exact [tree_leaves $root RESET_B] $root]
    set chosen [nearest_leaf_with_room $inst $leaves $fanout]
    if {$chosen eq "NULL"} {
        error "eco: no leaf of the reset tree below [$root getName] has room for [$inst getName]"
    }
    $iterm disconnect
    $iterm connect $chosen
    puts "eco: [$inst getName] takes reset leaf [$chosen getName]"
    return [list [$root getName] [$chosen getName]]
}

# the nearest leaf of the scan-enable tree with room
proc join_scan_enable_leaf {inst fanout} {
    set iterm [$inst findITerm SCE]
    set leaves [tree_leaves [[block] findNet scan_en] SCE]
    set chosen [nearest_leaf_with_room $inst $leaves $fanout]
    if {$chosen eq "NULL"} {
        error "eco: no leaf of the scan-enable tree has room for [$inst getName]"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $chosen
    return [$chosen getName]
}

# spares
# Cells that the spare set lacks are built of cells that it holds. In each entry, n0 is a new net, and the other
# names are the pins of the cell that is replaced.
set spare_equivalents {
    sg13g2_and2_1   {{sg13g2_nand2_1 {A A B B Y n0}} {sg13g2_inv_1 {A n0 Y X}}}
    sg13g2_and3_1   {{sg13g2_nand3_1 {A A B B C C Y n0}} {sg13g2_inv_1 {A n0 Y X}}}
    sg13g2_and4_1   {{sg13g2_nand4_1 {A A B B C C D D Y n0}} {sg13g2_inv_1 {A n0 Y X}}}
    sg13g2_or2_1    {{sg13g2_nor2_1 {A A B B Y n0}} {sg13g2_inv_1 {A n0 Y X}}}
    sg13g2_or3_1    {{sg13g2_nor3_1 {A A B B C C Y n0}} {sg13g2_inv_1 {A n0 Y X}}}
    sg13g2_or4_1    {{sg13g2_nor4_1 {A A B B C C D D Y n0}} {sg13g2_inv_1 {A n0 Y X}}}
    sg13g2_nand2b_1 {{sg13g2_inv_1 {A A_N Y n0}} {sg13g2_nand2_1 {A n0 B B Y Y}}}
    sg13g2_nand3b_1 {{sg13g2_inv_1 {A A_N Y n0}} {sg13g2_nand3_1 {A n0 B B C C Y Y}}}
    sg13g2_nor2b_1  {{sg13g2_inv_1 {A B_N Y n0}} {sg13g2_nor2_1 {A A B n0 Y Y}}}
    sg13g2_a21o_1   {{sg13g2_a21oi_1 {A1 A1 A2 A2 B1 B1 Y n0}} {sg13g2_inv_1 {A n0 Y X}}}
    sg13g2_o21a_1   {{sg13g2_o21ai_1 {A1 A1 A2 A2 B1 B1 Y n0}} {sg13g2_inv_1 {A n0 Y X}}}
    sg13g2_buf_1    {{sg13g2_buf_4 {A A X X}}}
    sg13g2_buf_2    {{sg13g2_buf_4 {A A X X}}}
    sg13g2_dfrbpq_1 {{sg13g2_sdfrbpq_1 {CLK CLK D D RESET_B RESET_B Q Q}}}
}

# the free spares by cell: every spare gate or flop whose inputs all lie on tie nets and whose outputs are open
proc spare_pool {} {
    set pool [dict create]
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [string match *_tielo_* $name]} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            if {[is_supply $iterm]} {
                continue
            }
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] ? $net ne "NULL" : $net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
                set free 0
            }
        }
        if {$free} {
            dict lappend pool [[$inst getMaster] getName] $inst
        }
    }
    return $pool
}

# a patch cell as cells of the spare set: a list of {name master connections}
proc spare_cells {name master connections pool} {
    if {[dict exists $pool $master]} {
        return [list [list $name $master $connections]]
    }
    set weaker [regsub {_[0-9]+$} $master _1]
    if {$weaker ne $master} {
        return [spare_cells $name $weaker $connections $pool]
    }
    if {![dict exists $::spare_equivalents $master]} {
        error "eco: no spare cell or equivalent for $name ($master)"
    }
    array set pin_net $connections
    set pin_net(n0) ${name}_n0
    set cells {}
    set parts [dict get $::spare_equivalents $master]
    set index 0
    foreach part $parts {
        lassign $part part_master pins
        set part_connections {}
        foreach {pin source} $pins {
            if {[info exists pin_net($source)]} {
                lappend part_connections $pin $pin_net($source)
            }
        }
        set part_name [expr {[llength $parts] == 1 ? $name : "${name}_$index"}]
        lappend cells {*}[spare_cells $part_name $part_master $part_connections $pool]
        incr index
    }
    return $cells
}

# the mean place of the base cells, ports and placed new cells on a cell's nets, leaving out nets of more than
# 16 pins; net_cells names the new cells on each net, and assigned their spares so far
proc target_place {name connections net_cells assigned} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach {pin net_name} $connections {
        if {[lindex $net_name 0] eq "clock"} {
            continue
        }
        set net [find_net $net_name]
        if {$net ne "NULL" && [llength [$net getITerms]] <= 16} {
            foreach iterm [$net getITerms] {
                lassign [inst_center [$iterm getInst]] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
            foreach bterm [$net getBTerms] {
                lassign [pin_center $bterm] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {![dict exists $net_cells $net_name]} {
            continue
        }
        foreach other [dict get $net_cells $net_name] {
            if {$other ne $name && [dict exists $assigned $other]} {
                lassign [inst_center [dict get $assigned $other]] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    if {$count == 0} {
        return ""
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc nearest_spare {pool master x y} {
    set best ""
    set best_distance 0
    foreach inst [dict get $pool $master] {
        lassign [inst_center $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Patch cells that share a net form one group, which is placed around one point, the mean place of the base cells
# and ports that the whole group connects to. Each cell takes the free spare of its cell nearest that point, so a
# chain of spare gates stays in the nearest clusters instead of zigzagging between them, which cost eco1 up to
# 1.2 ns a gate on the routed base. Nets of more than 16 pins, such as resets, are left out of the mean.
proc patch_groups {cells net_cells} {
    set group [dict create]
    foreach cell $cells {
        set name [lindex $cell 0]
        dict set group $name $name
    }
    dict for {net_name names} $net_cells {
        set first [lindex $names 0]
        foreach other [lrange $names 1 end] {
            set root_first [group_root $group $first]
            set root_other [group_root $group $other]
            if {$root_first ne $root_other} {
                dict set group $root_other $root_first
            }
        }
    }
    set groups [dict create]
    foreach cell $cells {
        dict lappend groups [group_root $group [lindex $cell 0]] $cell
    }
    return [dict values $groups]
}

proc group_root {group name} {
    while {[dict get $group $name] ne $name} {
        set name [dict get $group $name]
    }
    return $name
}

proc group_place {cells} {
    set empty [dict create]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach cell $cells {
        lassign $cell name master connections
        set place [target_place $name $connections $empty $empty]
        if {$place ne ""} {
            lassign $place x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return ""
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# the cluster of a spare, from its name spare_COLUMN_ROW_CELL_INDEX
proc spare_cluster {inst} {
    return [join [lrange [split [$inst getName] _] 1 2] _]
}

# A cell's level is one more than the highest level of the patch cells that drive its inputs.
proc patch_levels {cells} {
    set driver [dict create]
    foreach cell $cells {
        lassign $cell name master connections
        foreach {pin net_name} $connections {
            if {[regexp {^(X|Y|Q)$} $pin]} {
                dict set driver $net_name $name
            }
        }
    }
    set level [dict create]
    foreach cell $cells {
        dict set level [lindex $cell 0] 0
    }
    for {set round 0} {$round < [llength $cells]} {incr round} {
        set changed 0
        foreach cell $cells {
            lassign $cell name master connections
            foreach {pin net_name} $connections {
                if {[regexp {^(X|Y|Q)$} $pin] || ![dict exists $driver $net_name]} {
                    continue
                }
                set above [expr {[dict get $level [dict get $driver $net_name]] + 1}]
                if {$above > [dict get $level $name]} {
                    dict set level $name $above
                    set changed 1
                }
            }
        }
        if {!$changed} {
            break
        }
    }
    return $level
}

# fixed pins of a net: the base cells and ports on it, as {driver sinks}, leaving out nets of more than 16 pins
proc fixed_points {net_name} {
    set driver ""
    set sinks {}
    set net [find_net $net_name]
    foreach iterm [$net getITerms] {
        if {[string match spare_* [[$iterm getInst] getName]]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set driver [inst_center [$iterm getInst]]
        } else {
            lappend sinks [inst_center [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [pin_center $bterm]
        } else {
            lappend sinks [pin_center $bterm]
        }
    }
    return [list $driver $sinks]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The wire from each net's driver to each of its loads, summed over a cell's nets, with the cell at a given place
# and the other patch cells at their spares. Unlike a net's half perimeter, this tells where along a net its
# driver sits.
proc nets_length {name x y nets fixed net_cells place} {
    set length 0
    foreach net_name $nets {
        lassign [dict get $fixed $net_name] driver sinks
        foreach {other pin} [dict get $net_cells $net_name] {
            set point [expr {$other eq $name ? [list $x $y] : [dict get $place $other]}]
            if {[regexp {^(X|Y|Q)$} $pin]} {
                set driver $point
            } else {
                lappend sinks $point
            }
        }
        if {$driver eq ""} {
            continue
        }
        foreach sink $sinks {
            incr length [distance $driver $sink]
        }
    }
    return $length
}

proc half_perimeter {points} {
    set x_values [lmap point $points {lindex $point 0}]
    set y_values [lmap point $points {lindex $point 1}]
    return [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values] + \
        [tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
}

# patch timing estimate
# The start layout is timed on its own extraction before any pin moves, which gives the latest arrival at the
# driver of each base net that the patch reads and the required time at each base pin that it drives. Neither
# depends on the patch, so they hold after it too.
proc pin_arrival {pin} {
    set arrival [get_property $pin arrival_max]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        return 0.0
    }
    return $arrival
}

proc pin_required {pin} {
    set required ""
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        set slack [get_property $pin slack_max_$edge]
        if {![string is double -strict $arrival] || ![string is double -strict $slack]
                || abs($arrival) > 1e6 || abs($slack) > 1e6} {
            continue
        }
        if {$required eq "" || $arrival + $slack < $required} {
            set required [expr {$arrival + $slack}]
        }
    }
    return $required
}

proc iterm_key {iterm} {
    return "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc record_patch_timing {net_names} {
    set arrivals [dict create]
    set requireds [dict create]
    foreach name [lsort -unique $net_names] {
        set net [find_net $name]
        if {$net eq "NULL" || [llength [$net getITerms]] > 16} {
            continue
        }
        foreach iterm [$net getITerms] {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[$iterm isOutputSignal]} {
                dict set arrivals [$net getName] [pin_arrival $pin]
            } elseif {[$iterm isInputSignal]} {
                set required [pin_required $pin]
                if {$required ne ""} {
                    dict set requireds [iterm_key $iterm] $required
                }
            }
        }
        foreach bterm [$net getBTerms] {
            set port [get_ports [$bterm getName]]
            if {[$bterm getIoType] eq "INPUT"} {
                dict set arrivals [$net getName] [pin_arrival $port]
            } else {
                set required [pin_required $port]
                if {$required ne ""} {
                    dict set requireds PIN/[$bterm getName] $required
                }
            }
        }
    }
    return [list $arrivals $requireds]
}

# Delay of a gate is taken as a fixed part and a part that grows with the half perimeter of the net it drives,
# which also stands for the slower edge that the next gate sees. On eco1's routed merge path a drive-1 gate lost
# about 3 ps per um so, its own delay and the next gate's together (the b side's nand4_1 and the spare nor2 behind
# it, 1.9 ns over 350 um), and a spare buf_4 well under 1 ps. With these figures the estimate put eco1's first two
# placements in the order that routing gave them; the figures of a star from the driver did not.
set model_gate_ns 0.15
set model_wire_ns_per_um(weak) 0.003
set model_wire_ns_per_um(buffer) 0.0006

proc model_wire_factor {master} {
    if {[string match sg13g2_buf_* $master]} {
        return [expr {$::model_wire_ns_per_um(buffer) / 1000.0}]
    }
    return [expr {$::model_wire_ns_per_um(weak) / 1000.0}]
}

# The patch as a graph for the estimate. New registers start and end no path in it, since their clock and the
# paths through them are left to the flow's own timing.
proc patch_model {cells timing pool} {
    lassign $timing arrivals requireds
    set inputs [dict create]
    set output [dict create]
    set factor [dict create]
    set driver [dict create]
    set patch_loads [dict create]
    set source [dict create]
    set base_loads [dict create]
    set level [patch_levels $cells]
    set order {}
    foreach entry [lsort -integer -index 1 [lmap cell $cells {list [lindex $cell 0] [dict get $level [lindex $cell 0]]}]] {
        lappend order [lindex $entry 0]
    }
    set nets {}
    foreach cell $cells {
        lassign $cell name master connections
        dict set inputs $name {}
        dict set output $name ""
        dict set factor $name [model_wire_factor $master]
        set register [string match sg13g2_*df* $master]
        foreach {pin net_name} $connections {
            if {[lindex $net_name 0] eq "clock"} {
                continue
            }
            set net [find_net $net_name]
            if {$net eq "NULL" || [llength [$net getITerms]] > 16} {
                continue
            }
            lappend nets $net_name
            if {[regexp {^(X|Y|Q)$} $pin]} {
                dict set output $name $net_name
                dict set driver $net_name $name
            } elseif {!$register} {
                dict lappend inputs $name $net_name
                dict lappend patch_loads $net_name $name
            }
        }
    }
    foreach net_name [lsort -unique $nets] {
        set net [find_net $net_name]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                if {![dict exists $driver $net_name]} {
                    set arrival [expr {[dict exists $arrivals [$net getName]] ? [dict get $arrivals [$net getName]] : 0.0}]
                    lassign [inst_center [$iterm getInst]] x y
                    set buffer [nearest_spare $pool sg13g2_buf_4 $x $y]
                    set buffered [expr {$buffer ne "" && [distance [inst_center $buffer] [list $x $y]] <= $::buffer_reach_um * 1000}]
                    dict set source $net_name [list $x $y $arrival $buffered]
                }
            } elseif {[$iterm isInputSignal]} {
                set key [iterm_key $iterm]
                lappend loads [concat [inst_center [$iterm getInst]] [expr {[dict exists $requireds $key] ? [dict get $requireds $key] : ""}]]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                if {![dict exists $driver $net_name]} {
                    set arrival [expr {[dict exists $arrivals [$net getName]] ? [dict get $arrivals [$net getName]] : 0.0}]
                    dict set source $net_name [concat [pin_center $bterm] $arrival 0]
                }
            } else {
                set key PIN/[$bterm getName]
                lappend loads [concat [pin_center $bterm] [expr {[dict exists $requireds $key] ? [dict get $requireds $key] : ""}]]
            }
        }
        dict set base_loads $net_name $loads
        if {![dict exists $patch_loads $net_name]} {
            dict set patch_loads $net_name {}
        }
    }
    return [dict create order $order inputs $inputs output $output factor $factor driver $driver \
        patch_loads $patch_loads source $source base_loads $base_loads]
}

# Arrival at each patch cell's output on the estimate, with the cells at the given places, and the worst slack at
# the base pins that the patch drives: {worst endpoint_net arrivals latest_input}
proc model_times {model place} {
    dict with model {}
    set arrival [dict create]
    set latest [dict create]
    set net_arrival [dict create]
    foreach name $order {
        set ready 0.0
        set from ""
        foreach net_name [dict get $inputs $name] {
            if {![dict exists $net_arrival $net_name]} {
                if {[dict exists $driver $net_name]} {
                    set other [dict get $driver $net_name]
                    set value [expr {[dict exists $arrival $other] ? [dict get $arrival $other] : 0.0}]
                } elseif {[dict exists $source $net_name]} {
                    # a base driver slows by the wire that the patch adds to it
                    lassign [dict get $source $net_name] x y value buffered
                    set base_points [list [list $x $y]]
                    foreach load [dict get $base_loads $net_name] {
                        lappend base_points [lrange $load 0 1]
                    }
                    set points $base_points
                    foreach other [dict get $patch_loads $net_name] {
                        lappend points [dict get $place $other]
                    }
                    set wire [expr {[half_perimeter $points] - [half_perimeter $base_points]}]
                    set weak [expr {$wire * $::model_wire_ns_per_um(weak) / 1000.0}]
                    if {$buffered} {
                        # the long-net step puts such loads behind a spare buffer beside the driver
                        set weak [expr {min($weak, $::model_gate_ns + $wire * $::model_wire_ns_per_um(buffer) / 1000.0)}]
                    }
                    set value [expr {$value + $weak}]
                } else {
                    set value 0.0
                }
                dict set net_arrival $net_name $value
            }
            set value [dict get $net_arrival $net_name]
            if {$from eq "" || $value > $ready} {
                set ready $value
                set from $net_name
            }
        }
        set net_name [dict get $output $name]
        set wire 0
        if {$net_name ne ""} {
            set points [list [dict get $place $name]]
            foreach other [dict get $patch_loads $net_name] {
                lappend points [dict get $place $other]
            }
            foreach load [dict get $base_loads $net_name] {
                lappend points [lrange $load 0 1]
            }
            set wire [half_perimeter $points]
        }
        dict set arrival $name [expr {$ready + $::model_gate_ns + $wire * [dict get $factor $name]}]
        dict set latest $name $from
    }
    set worst ""
    set worst_net ""
    dict for {net_name name} $driver {
        foreach load [dict get $base_loads $net_name] {
            set required [lindex $load 2]
            if {$required eq ""} {
                continue
            }
            set slack [expr {$required - [dict get $arrival $name]}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_net $net_name
            }
        }
    }
    if {$worst eq ""} {
        set worst 0.0
    }
    return [list $worst $worst_net $arrival $latest]
}

# the patch cells of the estimate's worst path, from its first patch cell to the one that drives the endpoint,
# with the place of its base source (or its first cell) and of its worst endpoint
proc model_critical_path {model place times} {
    lassign $times worst net_name arrival latest
    if {$net_name eq ""} {
        return ""
    }
    set name [dict get $model driver $net_name]
    set end ""
    foreach load [dict get $model base_loads $net_name] {
        if {[lindex $load 2] ne "" && ($end eq "" || [lindex $load 2] < [lindex $end 2])} {
            set end $load
        }
    }
    set path {}
    set start [dict get $place $name]
    while {$name ne "" && [lsearch -exact $path $name] < 0} {
        set path [linsert $path 0 $name]
        set start [dict get $place $name]
        set from [dict get $latest $name]
        if {$from eq ""} {
            break
        }
        if {[dict exists $model driver $from]} {
            set name [dict get $model driver $from]
        } else {
            if {[dict exists $model source $from]} {
                set start [lrange [dict get $model source $from] 0 1]
            }
            set name ""
        }
    }
    return [list $path $start [lrange $end 0 1]]
}

# Each cell moves to the free spare of its cell, or swaps with another patch cell of the same cell, where the wire
# from driver to loads of the nets it touches adds up to less, over a few passes. A move must not lower the worst
# slack of the estimate, and a cell of the estimate's worst path takes the move that raises it most, wire or not.
proc shorten_patch_wires {cells assigned pool model} {
    set net_cells [dict create]
    foreach cell $cells {
        lassign $cell name master connections
        foreach {pin net_name} $connections {
            dict lappend net_cells $net_name $name $pin
        }
    }
    set fixed [dict create]
    set nets_of [dict create]
    set master_of [dict create]
    foreach cell $cells {
        lassign $cell name master connections
        dict set master_of $name $master
        set nets {}
        foreach {pin net_name} $connections {
            if {[lindex $net_name 0] eq "clock"} {
                continue
            }
            if {![dict exists $fixed $net_name]} {
                set net [find_net $net_name]
                if {$net ne "NULL" && [llength [$net getITerms]] > 16} {
                    dict set fixed $net_name skip
                } else {
                    dict set fixed $net_name [fixed_points $net_name]
                }
            }
            if {[dict get $fixed $net_name] ne "skip" && [lsearch -exact $nets $net_name] < 0} {
                lappend nets $net_name
            }
        }
        dict set nets_of $name $nets
    }
    set place [dict create]
    dict for {name spare} $assigned {
        dict set place $name [inst_center $spare]
    }
    for {set pass 0} {$pass < 8} {incr pass} {
        set moves 0
        foreach cell $cells {
            set name [lindex $cell 0]
            set master [dict get $master_of $name]
            set nets [dict get $nets_of $name]
            lassign [dict get $place $name] x y
            set times [model_times $model $place]
            set worst [lindex $times 0]
            set critical [expr {[lsearch -exact [lindex [model_critical_path $model $place $times] 0] $name] >= 0}]
            set here [nets_length $name $x $y $nets $fixed $net_cells $place]
            set candidates {}
            foreach spare [dict get $pool $master] {
                lassign [inst_center $spare] spare_x spare_y
                if {abs($spare_x - $x) + abs($spare_y - $y) > 400000} {
                    continue
                }
                set gain [expr {$here - [nets_length $name $spare_x $spare_y $nets $fixed $net_cells $place]}]
                if {$gain > 0 || $critical} {
                    lappend candidates [list move $spare $gain [dict replace $place $name [list $spare_x $spare_y]]]
                }
            }
            foreach other [dict keys $assigned] {
                if {$other eq $name || [dict get $master_of $other] ne $master} {
                    continue
                }
                lassign [dict get $place $other] other_x other_y
                set other_nets [dict get $nets_of $other]
                set before [expr {$here + [nets_length $other $other_x $other_y $other_nets $fixed $net_cells $place]}]
                set swapped [dict replace $place $name [list $other_x $other_y] $other [list $x $y]]
                set after [expr {[nets_length $name $other_x $other_y $nets $fixed $net_cells $swapped] + \
                    [nets_length $other $x $y $other_nets $fixed $net_cells $swapped]}]
                if {$before - $after > 0 || $critical} {
                    lappend candidates [list swap $other [expr {$before - $after}] $swapped]
                }
            }
            set best ""
            set best_worst $worst
            set best_gain 0
            set tried 0
            foreach candidate [lsort -integer -decreasing -index 2 $candidates] {
                lassign $candidate kind target gain trial
                set trial_worst [lindex [model_times $model $trial] 0]
                if {$trial_worst > $best_worst + 0.001} {
                    set best $candidate
                    set best_worst $trial_worst
                    set best_gain $gain
                } elseif {$trial_worst >= $best_worst - 1e-9 && $gain > $best_gain} {
                    set best $candidate
                    set best_worst [expr {max($best_worst, $trial_worst)}]
                    set best_gain $gain
                }
                # a cell off the worst path takes the longest move that keeps the worst slack, of the first few
                if {!$critical && ($best ne "" || [incr tried] >= 8)} {
                    break
                }
            }
            if {$best eq ""} {
                continue
            }
            lassign $best kind target
            set spare [dict get $assigned $name]
            if {$kind eq "move"} {
                dict set pool $master [concat [lsearch -all -inline -not -exact [dict get $pool $master] $target] $spare]
                dict set assigned $name $target
                dict set place $name [inst_center $target]
            } else {
                dict set assigned $name [dict get $assigned $target]
                dict set assigned $target $spare
                dict set place $name [inst_center [dict get $assigned $name]]
                dict set place $target [inst_center $spare]
            }
            incr moves
        }
        puts "eco: wire pass $pass moved $moves cells, worst slack on the estimate [format %.3f [lindex [model_times $model $place] 0]] ns"
        if {$moves == 0} {
            break
        }
    }
    return [list $assigned $pool]
}

proc assign_spares {cells pool timing} {
    set net_cells [dict create]
    foreach cell $cells {
        lassign $cell name master connections
        foreach {pin net_name} $connections {
            dict lappend net_cells $net_name $name
        }
    }
    set assigned [dict create]
    foreach group [patch_groups $cells $net_cells] {
        set target [group_place $group]
        if {$target eq ""} {
            error "eco: [llength $group] cells connect to no placed cell or port"
        }
        lassign $target x y
        puts "eco: group of [llength $group] cells around [format %.1f [expr {$x / 1000.0}]] [format %.1f [expr {$y / 1000.0}]] um"

        # clusters by the distance of their nearest spare from the group's place
        set distance [dict create]
        dict for {master spares} $pool {
            foreach inst $spares {
                lassign [inst_center $inst] spare_x spare_y
                set cluster [spare_cluster $inst]
                set away [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
                if {![dict exists $distance $cluster] || $away < [dict get $distance $cluster]} {
                    dict set distance $cluster $away
                }
            }
        }
        set ranked [lmap pair [lsort -integer -index 1 [lmap {cluster away} $distance {list $cluster $away}]] {lindex $pair 0}]

        # cells from the group's inputs to its outputs, each in the nearest cluster that still holds its cell, so
        # that a path through the group leaves a cluster once instead of passing back and forth
        set level [patch_levels $group]
        set ordered [lsort -integer -index 1 [lmap cell $group {list $cell [dict get $level [lindex $cell 0]]}]]
        foreach entry $ordered {
            lassign [lindex $entry 0] name master connections
            if {![dict exists $pool $master] || ![llength [dict get $pool $master]]} {
                error "eco: no free spare $master left for $name"
            }
            set spare ""
            foreach cluster $ranked {
                foreach inst [dict get $pool $master] {
                    if {[spare_cluster $inst] eq $cluster} {
                        set spare $inst
                        break
                    }
                }
                if {$spare ne ""} {
                    break
                }
            }
            dict set pool $master [lsearch -all -inline -not -exact [dict get $pool $master] $spare]
            dict set assigned $name $spare
        }
    }
    set model [patch_model $cells $timing $pool]
    lassign [shorten_patch_wires $cells $assigned $pool $model] assigned pool
    set worst [model_worst $model $assigned]
    for {set round 0} {$round < 8} {incr round} {
        lassign [straighten_worst_path $cells $assigned $pool $model] trial trial_pool
        lassign [shorten_patch_wires $cells $trial $trial_pool $model] trial trial_pool
        set trial_worst [model_worst $model $trial]
        puts "eco: straightened worst path, estimate [format %.3f $worst] ns before, [format %.3f $trial_worst] ns after"
        if {$trial_worst <= $worst + 0.005} {
            break
        }
        set assigned $trial
        set pool $trial_pool
        set worst $trial_worst
    }
    return [list $assigned $pool]
}

proc model_worst {model assigned} {
    set place [dict create]
    dict for {name spare} $assigned {
        dict set place $name [inst_center $spare]
    }
    return [lindex [model_times $model $place] 0]
}

# The cells of the estimate's worst path are laid out afresh on the straight line from its source to its endpoint,
# each on the free spare of its cell nearest its even share of the line. Spares chosen group by group leave such a
# path crossing between clusters, as eco3's merge path did across 10_09 to 11_10 after eco2 took the spares nearer
# the b side. The caller keeps the new places only where the worst slack of the estimate rises after the wire passes.
proc straighten_worst_path {cells assigned pool model} {
    set master_of [dict create]
    foreach cell $cells {
        dict set master_of [lindex $cell 0] [lindex $cell 1]
    }
    set place [dict create]
    dict for {name spare} $assigned {
        dict set place $name [inst_center $spare]
    }
    set times [model_times $model $place]
    set worst [lindex $times 0]
    lassign [model_critical_path $model $place $times] path start end
    if {[llength $path] == 0 || $end eq ""} {
        return [list $assigned $pool]
    }
    set trial_pool $pool
    foreach name $path {
        set master [dict get $master_of $name]
        dict lappend trial_pool $master [dict get $assigned $name]
    }
    set trial $assigned
    set trial_place $place
    set count [llength $path]
    set index 0
    foreach name $path {
        incr index
        set x [expr {round([lindex $start 0] + ([lindex $end 0] - [lindex $start 0]) * $index / ($count + 1.0))}]
        set y [expr {round([lindex $start 1] + ([lindex $end 1] - [lindex $start 1]) * $index / ($count + 1.0))}]
        set master [dict get $master_of $name]
        set spare [nearest_spare $trial_pool $master $x $y]
        dict set trial_pool $master [lsearch -all -inline -not -exact [dict get $trial_pool $master] $spare]
        dict set trial $name $spare
        dict set trial_place $name [inst_center $spare]
    }
    puts "eco: worst path of [llength $path] cells from [format {%.0f %.0f} {*}[lmap value $start {expr {$value / 1000.0}}]]\
        to [format {%.0f %.0f} {*}[lmap value $end {expr {$value / 1000.0}}]] um: [join $path]"
    return [list $trial $trial_pool]
}

# the starting layout's table of used spares, by spare: a dict of its rows
proc read_taken_spares {file_name} {
    set taken [dict create]
    if {$file_name eq ""} {
        return $taken
    }
    set in [open $file_name]
    gets $in header
    if {$header ne "patch_cell\tpatch_master\tspare\tspare_master"} {
        error "eco: $file_name is not a table of used spares"
    }
    while {[gets $in line] >= 0} {
        set row [split $line \t]
        set spare [lindex $row 2]
        if {[[block] findInst $spare] eq "NULL"} {
            error "eco: $file_name names $spare, which the starting layout lacks"
        }
        dict set taken $spare $row
    }
    close $in
    return $taken
}

# stops the stage on a spare that the starting layout already uses
proc refuse_taken {spares taken} {
    foreach spare $spares {
        set name [$spare getName]
        if {[dict exists $taken $name]} {
            error "eco: $name is already used by the starting layout, for [lindex [dict get $taken $name] 0]"
        }
    }
}

# a tied input leaves its tie net; returns the tie net
proc untie {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    $net setDoNotTouch 0
    $iterm disconnect
    return $net
}

# the tie net with room nearest a place
proc nearest_tie {x y limit} {
    set best ""
    set best_distance 0
    foreach net [[block] getNets] {
        if {![string match spare_*_tie_* [$net getName]] || [llength [$net getITerms]] > $limit} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [inst_center [$iterm getInst]] tie_x tie_y
                set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}
