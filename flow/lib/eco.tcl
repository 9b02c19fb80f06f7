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

# Each cell takes the free spare of its cell nearest the mean place of what it connects to. Cells that connect only
# to other new cells wait for those; two more passes move each cell to a nearer free spare once all are placed.
proc assign_spares {cells pool} {
    set net_cells [dict create]
    foreach cell $cells {
        lassign $cell name master connections
        foreach {pin net_name} $connections {
            dict lappend net_cells $net_name $name
        }
    }
    set assigned [dict create]
    for {set round 0} {$round < 8 && [dict size $assigned] < [llength $cells]} {incr round} {
        foreach cell $cells {
            lassign $cell name master connections
            if {[dict exists $assigned $name]} {
                continue
            }
            set target [target_place $name $connections $net_cells $assigned]
            if {$target eq ""} {
                continue
            }
            set spare [nearest_spare $pool $master {*}$target]
            if {$spare eq ""} {
                error "eco: no free spare $master left for $name"
            }
            dict set pool $master [lsearch -all -inline -not -exact [dict get $pool $master] $spare]
            dict set assigned $name $spare
        }
    }
    if {[dict size $assigned] < [llength $cells]} {
        error "eco: [expr {[llength $cells] - [dict size $assigned]}] cells have no placed neighbour to start from"
    }
    for {set pass 0} {$pass < 2} {incr pass} {
        foreach cell $cells {
            lassign $cell name master connections
            set spare [dict get $assigned $name]
            lassign [target_place $name $connections $net_cells $assigned] x y
            set better [nearest_spare $pool $master $x $y]
            if {$better eq ""} {
                continue
            }
            lassign [inst_center $spare] spare_x spare_y
            lassign [inst_center $better] better_x better_y
            if {abs($better_x - $x) + abs($better_y - $y) < abs($spare_x - $x) + abs($spare_y - $y)} {
                dict set pool $master [concat [lsearch -all -inline -not -exact [dict get $pool $master] $better] $spare]
                dict set assigned $name $better
            }
        }
    }
    return [list $assigned $pool]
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
