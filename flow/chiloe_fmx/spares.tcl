# spare cells
# Clusters of spare cells sit on the lattice of the spare plan, so that a later revision can be made in the metal
# layers alone. They are placed after global placement on sites found by query, held FIRM, and their inputs are
# tied low. Gates, clock gates and ties are dont_touch; the flops are not, since a dont_touch flop stops the tree
# builder. A spare clock gate has its clock pin on a tie net, so it is no part of any tree.

proc read_spare_plan {file_name} {
    set plan [dict create dense {} cells {}]
    set in [open $file_name]
    while {[gets $in line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        set fields [split $line \t]
        set values [lrange $fields 1 end]
        switch [lindex $fields 0] {
            lattice {dict set plan lattice $values}
            general {dict set plan general [lindex $values 0]}
            dense {dict lappend plan dense $values}
            keepout {dict set plan keepout [lindex $values 0]}
            reach {dict set plan reach $values}
            cell {dict lappend plan cells $values}
            tie_loads {dict set plan tie_loads [lindex $values 0]}
            default {error "spares: unknown line in $file_name: $line"}
        }
    }
    close $in
    foreach key {lattice general keepout reach cells tie_loads} {
        if {![dict exists $plan $key]} {
            error "spares: $file_name has no $key"
        }
    }
    return $plan
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}

proc box_free {box obstacles} {
    foreach obstacle $obstacles {
        if {[boxes_overlap $box $obstacle]} {
            return 0
        }
    }
    return 1
}

# the row that starts at height y and spans x0 to x1, or ""
proc row_at {y x0 x1} {
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
            return $row
        }
    }
    return ""
}

# the origin on the site grid nearest x y at which a box stands on two rows clear of the obstacles, or ""
# Ties go to the origin nearer in y, then the lower, then the left one, as scripts/check_spares.py takes them.
proc nearest_legal_origin {x y width height obstacles core_x0} {
    set site [dbu $::site_width]
    set row [dbu $::row_height]
    set segments [dict create]
    foreach core_row [[block] getRows] {
        set box [$core_row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set best ""
    foreach bottom [lsort -integer [dict keys $segments]] {
        set top [expr {$bottom + $row}]
        if {![dict exists $segments $top]} {
            continue
        }
        set ranges {}
        foreach lower [dict get $segments $bottom] {
            foreach upper [dict get $segments $top] {
                set from [expr {max([lindex $lower 0], [lindex $upper 0])}]
                set to [expr {min([lindex $lower 1], [lindex $upper 1]) - $width}]
                if {$from <= $to} {
                    lappend ranges [list $from $to]
                }
            }
        }

        # less the left edges that would put the box on an obstacle across the band
        foreach obstacle $obstacles {
            lassign $obstacle x0 y0 x1 y1
            if {$y0 >= $bottom + $height || $y1 <= $bottom} {
                continue
            }
            set kept {}
            foreach range $ranges {
                lassign $range from to
                if {$to <= $x0 - $width || $from >= $x1} {
                    lappend kept $range
                    continue
                }
                if {$from <= $x0 - $width} {
                    lappend kept [list $from [expr {$x0 - $width}]]
                }
                if {$to >= $x1} {
                    lappend kept [list $x1 $to]
                }
            }
            set ranges $kept
        }

        foreach range $ranges {
            lassign $range from to
            set first [expr {-((-($from - $core_x0)) / $site)}]
            set last [expr {($to - $core_x0) / $site}]
            if {$first > $last} {
                continue
            }
            set left [expr {$core_x0 + max($first, min($last, ($x - $core_x0) / $site)) * $site}]
            set candidate [list [expr {abs($left - $x) + abs($bottom - $y)}] [expr {abs($bottom - $y)}] $bottom $left]
            if {$best eq "" || [ranks_before $candidate $best]} {
                set best $candidate
            }
        }
    }
    if {$best eq ""} {
        return ""
    }
    return [list [lindex $best 3] [lindex $best 2]]
}

proc ranks_before {a b} {
    foreach first $a second $b {
        if {$first != $second} {
            return [expr {$first < $second}]
        }
    }
    return 0
}

proc insert_spares {plan_file} {
    set plan [read_spare_plan $plan_file]
    set database [ord::get_db]
    set site [dbu $::site_width]
    set row [dbu $::row_height]

    # cluster rows of each kind, each a list of masters in order
    set rows [dict create]
    foreach entry [dict get $plan cells] {
        lassign $entry kind row_index cell count
        set master [$database findMaster $cell]
        if {$master eq "NULL"} {
            error "spares: the plan names $cell, which the libraries lack"
        }
        if {![dict exists $rows $kind]} {
            dict set rows $kind {{} {}}
        }
        set kind_rows [dict get $rows $kind]
        for {set k 0} {$k < $count} {incr k} {
            lset kind_rows $row_index [concat [lindex $kind_rows $row_index] [list $master]]
        }
        dict set rows $kind $kind_rows
    }
    set widths [dict create]
    dict for {kind kind_rows} $rows {
        set width 0
        foreach masters $kind_rows {
            set row_width 0
            foreach master $masters {
                incr row_width [$master getWidth]
            }
            set width [expr {max($width, $row_width)}]
        }
        dict set widths $kind $width
    }
    set height [expr {2 * $row}]

    # core, macros with their halo, placement blockages, and the cells already held
    set core_x0 0
    set core_y0 0
    set core_x1 0
    set core_y1 0
    set first 1
    foreach core_row [[block] getRows] {
        set box [$core_row getBBox]
        if {$first} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] core_x0 core_y0 core_x1 core_y1
            set first 0
        }
        set core_x0 [expr {min($core_x0, [$box xMin])}]
        set core_y0 [expr {min($core_y0, [$box yMin])}]
        set core_x1 [expr {max($core_x1, [$box xMax])}]
        set core_y1 [expr {max($core_y1, [$box yMax])}]
    }
    set keepout [dbu [dict get $plan keepout]]
    set obstacles {}
    set held {}
    foreach inst [[block] getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend obstacles [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
        } elseif {[$inst getPlacementStatus] in {FIRM LOCKED}} {
            lappend held [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [[block] getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # lattice points of the plan
    lassign [dict get $plan lattice] pitch_x pitch_y offset_x offset_y
    set every [dict get $plan general]
    set points {}
    for {set i 0} {1} {incr i} {
        set x [expr {$core_x0 + [dbu [expr {$offset_x + $i * $pitch_x}]]}]
        if {$x >= $core_x1} {
            break
        }
        for {set j 0} {1} {incr j} {
            set y [expr {$core_y0 + [dbu [expr {$offset_y + $j * $pitch_y}]]}]
            if {$y >= $core_y1} {
                break
            }
            set kind [expr {$i % $every == 0 && $j % $every == 0 ? "general" : ""}]
            foreach region [dict get $plan dense] {
                lassign $region name x0 y0 x1 y1
                if {$x >= [dbu $x0] && $x <= [dbu $x1] && $y >= [dbu $y0] && $y <= [dbu $y1]} {
                    set kind dense
                }
            }
            if {$kind ne ""} {
                lappend points [list $i $j $x $y $kind]
            }
        }
    }

    # sites for each cluster, nearest its point first
    lassign [dict get $plan reach] reach_x reach_y
    set steps_x [expr {int([dbu $reach_x] / $site)}]
    set steps_y [expr {int([dbu $reach_y] / $row)}]
    set offsets {}
    for {set dx -$steps_x} {$dx <= $steps_x} {incr dx} {
        for {set dy -$steps_y} {$dy <= $steps_y} {incr dy} {
            lappend offsets [list [expr {abs($dx) * $site + abs($dy) * $row}] $dx $dy]
        }
    }
    set offsets [lsort -integer -index 0 $offsets]
    set tie_loads [dict get $plan tie_loads]
    set tie_master [$database findMaster $::spare_tie_cell]

    # A point whose cluster would meet a macro's halo, a blockage or the core's edge moves to the nearest origin
    # clear of them. The moved clusters are placed last, so that every other cluster keeps the sites it had.
    set kept {}
    set moved {}
    foreach point $points {
        lassign $point i j x y kind
        set name [format "spare_%02d_%02d" $i $j]
        set width [dict get $widths $kind]
        set nominal_x [expr {$core_x0 + round(double($x - $core_x0) / $site) * $site}]
        set nominal_y [expr {$core_y0 + round(double($y - $core_y0) / $row) * $row}]
        set nominal [list $nominal_x $nominal_y [expr {$nominal_x + $width}] [expr {$nominal_y + $height}]]
        if {[box_free $nominal $obstacles] && $nominal_x + $width <= $core_x1 && $nominal_y + $height <= $core_y1} {
            lappend kept [list $name $kind $nominal_x $nominal_y]
            continue
        }
        set origin [nearest_legal_origin $nominal_x $nominal_y $width $height $obstacles $core_x0]
        if {$origin eq ""} {
            error "spares: no legal origin for $name on the rows"
        }
        lassign $origin moved_x moved_y
        lappend moved [list $name $kind $moved_x $moved_y]
        puts [format "spares: %s moved to (%.2f, %.2f) um, %.2f um in x and %.2f um in y from its point" $name \
            [microns $moved_x] [microns $moved_y] [microns [expr {$moved_x - $nominal_x}]] \
            [microns [expr {$moved_y - $nominal_y}]]]
    }

    set clusters 0
    foreach entry [concat $kept $moved] {
        lassign $entry name kind nominal_x nominal_y
        set width [dict get $widths $kind]
        set origin ""
        foreach offset $offsets {
            lassign $offset distance dx dy
            set left [expr {$nominal_x + $dx * $site}]
            set bottom [expr {$nominal_y + $dy * $row}]
            set box [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
            if {$left < $core_x0 || $bottom < $core_y0 || $left + $width > $core_x1 || $bottom + $height > $core_y1} {
                continue
            }
            if {![box_free $box $obstacles] || ![box_free $box $held]} {
                continue
            }
            if {[row_at $bottom $left [expr {$left + $width}]] eq ""
                    || [row_at [expr {$bottom + $row}] $left [expr {$left + $width}]] eq ""} {
                continue
            }
            set origin [list $left $bottom]
            break
        }
        if {$origin eq ""} {
            error "spares: no free sites for $name within reach of its point"
        }
        lassign $origin left bottom
        lappend held [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]

        # cells, row by row from the left
        set inputs {}
        set ties {}
        set gates {}
        array unset counts
        for {set row_index 0} {$row_index < 2} {incr row_index} {
            set row_y [expr {$bottom + $row_index * $row}]
            set orient [[row_at $row_y $left [expr {$left + $width}]] getOrient]
            set cell_x $left
            foreach master [lindex [dict get $rows $kind] $row_index] {
                set cell [string map {sg13g2_ ""} [$master getName]]
                set k [expr {[info exists counts($cell)] ? $counts($cell) : 0}]
                set counts($cell) [expr {$k + 1}]
                set inst [odb::dbInst_create [block] $master ${name}_${cell}_$k]
                $inst setOrient $orient
                $inst setLocation $cell_x $row_y
                $inst setPlacementStatus FIRM
                incr cell_x [$master getWidth]
                if {$master eq $tie_master} {
                    lappend ties $inst
                    continue
                }
                if {![is_flop $inst]} {
                    lappend gates $inst
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && ![is_supply $iterm]} {
                        lappend inputs $iterm
                    }
                }
            }
        }

        # ties, each with at most tie_loads inputs
        if {[llength $inputs] > $tie_loads * [llength $ties]} {
            error "spares: $name has [llength $inputs] inputs for [llength $ties] tie cells"
        }
        set t 0
        foreach tie $ties {
            set net [odb::dbNet_create [block] ${name}_tie_$t]
            [$tie findITerm L_LO] connect $net
            foreach iterm [lrange $inputs [expr {$t * $tie_loads}] [expr {($t + 1) * $tie_loads - 1}]] {
                $iterm connect $net
            }
            incr t
        }
        # held only once wired, since the database refuses new connections to a dont_touch cell or net
        foreach inst [concat $gates $ties] {
            $inst setDoNotTouch 1
        }
        foreach tie $ties {
            [[$tie findITerm L_LO] getNet] setDoNotTouch 1
        }
        incr clusters
    }
    global_connect
    puts "spares: $clusters clusters placed, [llength $moved] of them moved from their lattice points"
    return $clusters
}
