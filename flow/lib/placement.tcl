proc row_segments {} {
    set segments {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        lappend segments [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
    }
    return $segments
}

# nearest row beside an edge at height y, going up (1) or down (-1), that holds x
proc row_beside {segments x y direction} {
    set best {}
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        if {$x < $x0 || $x > $x1} {
            continue
        }
        if {$direction > 0 && $y0 < $y} {
            continue
        }
        if {$direction < 0 && $y1 > $y} {
            continue
        }
        if {$best eq "" || abs($y0 - $y) < abs([lindex $best 1] - $y)} {
            set best $segment
        }
    }
    return $best
}

# place cells on free sites next to an edge, as near as the rows allow to their target x, in the rows
# that follow one another from the edge, and hold them for the placers
proc place_beside_edge {targets edge_y direction} {
    global held_sites
    set segments [row_segments]
    set site [dbu $::site_width]
    set row [dbu $::row_height]
    set pending [lsort -integer -index 1 $targets]
    set y $edge_y
    set previous_row ""
    for {set pass 0} {[llength $pending] > 0 && $pass < 8} {incr pass} {
        set deferred {}
        set row_y ""
        foreach target $pending {
            lassign $target inst x
            set width [[$inst getMaster] getWidth]
            set segment [row_beside $segments $x $y $direction]
            if {$segment eq ""} {
                lappend deferred $target
                continue
            }
            lassign $segment x0 y0 x1 y1 orient
            if {$previous_row ne "" && abs($y0 - $previous_row) > $row} {
                lappend deferred $target
                continue
            }
            set row_y $y0
            set left [expr {$x0 + round(double($x - $width / 2 - $x0) / $site) * $site}]
            set left [expr {max($x0, min($left, $x1 - $width))}]
            set taken [expr {[info exists held_sites($y0)] ? $held_sites($y0) : {}}]
            foreach interval $taken {
                lassign $interval from to
                if {$left < $to && $left + $width > $from} {
                    set left $to
                }
            }
            set late [expr {abs($left + $width / 2 - $x) > 2 * $width && $pass < 7}]
            if {$left + $width > $x1 || $late} {
                lappend deferred $target
                continue
            }
            $inst setOrient $orient
            $inst setLocation $left $y0
            $inst setPlacementStatus FIRM
            lappend held_sites($y0) [list $left [expr {$left + $width}]]
            set held_sites($y0) [lsort -integer -index 0 $held_sites($y0)]
        }
        set pending $deferred
        if {$row_y eq ""} {
            break
        }
        set previous_row $row_y
        set y [expr {$direction > 0 ? $row_y + $row : $row_y}]
    }
    return [llength $pending]
}

proc pin_center {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_flop {inst} {
    return [expr {[lsearch -exact [scan_flop_cells] [[$inst getMaster] getName]] >= 0}]
}

# register that loads or drives a net, through at most one buffer
proc register_on_net {net term} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq $term} {
            return $inst
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        foreach other [$inst getITerms] {
            set far [$other getNet]
            if {$other ne $iterm && $far ne "NULL" && ![is_supply $other]} {
                foreach far_iterm [$far getITerms] {
                    set far_inst [$far_iterm getInst]
                    if {[is_flop $far_inst] && [[$far_iterm getMTerm] getName] eq $term} {
                        return $far_inst
                    }
                }
            }
        }
    }
    return ""
}

proc is_supply {iterm} {
    return [expr {[lsearch {POWER GROUND} [[$iterm getMTerm] getSigType]] >= 0}]
}

proc pad_eco_region {} {
    set cells {}
    foreach pattern $::eco_patterns {
        foreach cell [get_cells -quiet $pattern] {
            if {[[[block] findInst [get_full_name $cell]] getPlacementStatus] ne "FIRM"} {
                lappend cells $cell
            }
        }
    }
    set_placement_padding -instances $cells -left $::eco_padding -right $::eco_padding
}

proc cell_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups of at most size items {object x y}, cut in halves across the longer side
proc clusters {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lsort -integer [lmap item $items {lindex $item 1}]]
    set ys [lsort -integer [lmap item $items {lindex $item 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set items [lsort -integer -index $axis $items]
    set groups [expr {int(ceil(double([llength $items]) / $size))}]
    set cut [expr {($groups / 2) * $size}]
    return [concat [clusters [lrange $items 0 [expr {$cut - 1}]] $size] [clusters [lrange $items $cut end] $size]]
}

# a buffer tree by location: each buffer drives at most fanout loads, the leaves the given cell, the rest the trunk cell
proc build_buffer_tree {net prefix leaf_cell trunk_cell fanout} {
    set database [ord::get_db]
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [cell_center [$iterm getInst]] x y
            lappend items [list $iterm $x $y]
        }
    }
    set level 0
    set count 0
    set buffers {}
    while {[llength $items] > $fanout} {
        set master [$database findMaster [expr {$level == 0 ? $leaf_cell : $trunk_cell}]]
        set next {}
        set index 0
        foreach group [clusters $items $fanout] {
            set name ${prefix}_${level}_$index
            set buffer [odb::dbInst_create [block] $master $name]
            set branch [odb::dbNet_create [block] ${name}_net]
            [$buffer findITerm X] connect $branch
            set x 0
            set y 0
            foreach item $group {
                lassign $item iterm item_x item_y
                $iterm disconnect
                $iterm connect $branch
                incr x $item_x
                incr y $item_y
            }
            set x [expr {$x / [llength $group] - [$master getWidth] / 2}]
            set y [expr {$y / [llength $group] - [$master getHeight] / 2}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend buffers $buffer
            lappend next [list [$buffer findITerm A] [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
            incr index
            incr count
        }
        set items $next
        incr level
    }
    foreach item $items {
        set iterm [lindex $item 0]
        if {[$iterm getNet] ne $net} {
            $iterm connect $net
        }
    }

    # the tree is kept as built, since repair times no recovery checks
    foreach buffer $buffers {
        $buffer setDoNotTouch 1
    }
    return [list $count $level]
}

# nets that reset or set at least this many registers
proc reset_nets {least} {
    set nets {}
    foreach net [[block] getNets] {
        if {[lsearch {POWER GROUND} [$net getSigType]] >= 0} {
            continue
        }
        set resets 0
        set tied 0
        foreach iterm [$net getITerms] {
            set term [[$iterm getMTerm] getName]
            if {$term eq "RESET_B" || $term eq "SET_B"} {
                incr resets
            }
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$resets >= $least && !$tied} {
            lappend nets $net
        }
    }
    return $nets
}
