source [file join [file dirname [info script]] setup.tcl]
source $root_dir/flow/lib/layout.tcl
source $root_dir/flow/lib/eco.tcl

# The revision is a change in the metal layers of the layout it starts from, the routed base or an earlier revision.
# Its new gates and registers are that layout's free spares, and the gates that it removes stay in place with their
# inputs tied. No cell is added, moved or resized.
# This script patches the database; eco_route.tcl routes the nets whose pins changed.
set clock_tree_built 1
set base_dir [file normalize $::env(ECO_BASE)]
set_thread_count $thread_count
read_libraries
read_db $base_dir/finish/$design.odb
read_corner_spefs $base_dir/finish/$design
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
source_hook parasitics
set report_dir $results_dir/route
file mkdir $report_dir
set tie_loads 8
set long_net_um 100
set buffer_reach_um 40

source [file normalize $::env(ECO_PATCH)]
lassign [count_cells] base_cells
set touched {}

# new nets
foreach name $eco_new_nets {
    lappend touched [[odb::dbNet_create [block] [db_name $name]] getName]
}

# start layout's timing of the nets the patch reads and drives, before any pin moves
set patch_nets {}
foreach entry $eco_new_cells {
    foreach {pin net_name} [lindex $entry 2] {
        if {[lindex $net_name 0] ne "clock"} {
            lappend patch_nets $net_name
        }
    }
}
foreach entry $eco_reconnect {
    lassign $entry inst_name pin
    set inst [find_inst $inst_name]
    if {$inst ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
        lappend patch_nets [[[$inst findITerm $pin] getNet] getName]
    }
}
set patch_timing [record_patch_timing $patch_nets]
puts "eco: start timing of [llength $patch_nets] patch net pins, [dict size [lindex $patch_timing 0]] arrivals,\
    [dict size [lindex $patch_timing 1]] required times"

# moved pins
# The base pins move to their new nets first, so that the spares are placed near the readers too.
foreach entry $eco_reconnect {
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

# patch cells as spare cells, each on the free spare nearest its logic
set pool [spare_pool]
set free_before [dict map {master spares} $pool {llength $spares}]
set cells {}
foreach entry $eco_new_cells {
    lassign $entry name master connections
    lappend cells {*}[spare_cells $name $master $connections $pool]
}
foreach cell $cells {
    foreach {pin net_name} [lindex $cell 2] {
        if {[lindex $net_name 0] ne "clock" && [find_net $net_name] eq "NULL"} {
            lappend touched [[odb::dbNet_create [block] [db_name $net_name]] getName]
        }
    }
}
lassign [assign_spares $cells $pool $patch_timing] assigned pool

# A revision on another revision's layout may take only the spares that the earlier ones left.
set taken [read_taken_spares [expr {[info exists ::env(ECO_TAKEN)] ? $::env(ECO_TAKEN) : ""}]]
refuse_taken [dict values $assigned] $taken

# wiring of the spares
# A used spare leaves its tie nets. Its clock, reset and scan pins, for a flop, are joined below.
set used {}
set new_registers {}
foreach cell $cells {
    lassign $cell name master connections
    set spare [dict get $assigned $name]
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal] && ![is_supply $iterm]} {
            set tie [untie $iterm]
            if {$tie ne ""} {
                lappend touched [$tie getName]
            }
        }
    }
    foreach {pin net_name} $connections {
        if {[lindex $net_name 0] eq "clock"} {
            continue
        }
        set net [find_net $net_name]
        if {$net eq "NULL"} {
            error "eco: $name/$pin wants the net $net_name, which the base lacks"
        }
        [$spare findITerm $pin] connect $net
        lappend touched [$net getName]
    }
    if {[is_flop $spare]} {
        set clock ""
        foreach {pin net_name} $connections {
            if {[lindex $net_name 0] eq "clock"} {
                set clock [lindex $net_name 1]
            }
        }
        lappend new_registers [list $spare $name $clock]
    }
    lappend used [list $name $master [$spare getName] [[$spare getMaster] getName]]
}

# dead gates
# Each stays in place with its output open and its inputs on the nearest tie net with room.
foreach name $eco_remove_cells {
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name to leave dead"
    }
    lassign [inst_center $inst] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [is_supply $iterm]} {
            continue
        }
        lappend touched [$net getName]
        $iterm disconnect
        if {[$iterm isInputSignal]} {
            set tie [nearest_tie $x $y $tie_loads]
            if {$tie eq ""} {
                error "eco: no tie net with room for $name"
            }
            $tie setDoNotTouch 0
            $iterm connect $tie
            lappend touched [$tie getName]
        }
    }
}

# nets that lost every pin go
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
set touched $kept

# fanout
# A base net that the patch gives new loads can pass the cells' fanout limit of 8. Its new loads then move behind
# a spare buffer, so that the base loads keep their wires and timing.
set fanout_limit 8
set fanout_buffers {}
set new_cells [dict values $assigned]
foreach name [lsort -unique $touched] {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [string match spare_*_tie_* $name]} {
        continue
    }
    set loads 0
    set new_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        if {[lsearch -exact $new_cells [$iterm getInst]] >= 0} {
            lappend new_loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    if {$loads <= $fanout_limit || [llength $new_loads] == 0} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $new_loads {
        lassign [inst_center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $new_loads]

    # A net whose base loads already fill the limit also moves its base loads nearest the new ones behind the
    # buffer, as many as the buffer's own load on the driver takes.
    set over [expr {$loads - $count + 1 - $fanout_limit}]
    if {$over > 0} {
        set center_x [expr {$sum_x / $count}]
        set center_y [expr {$sum_y / $count}]
        set base_loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [lsearch -exact $new_loads $iterm] < 0} {
                lassign [inst_center [$iterm getInst]] x y
                lappend base_loads [list $iterm [expr {abs($x - $center_x) + abs($y - $center_y)}]]
            }
        }
        if {[llength $base_loads] < $over || $count + $over > $fanout_limit} {
            error "eco: net $name has $loads loads, too many to share with one buffer"
        }
        foreach entry [lrange [lsort -integer -index 1 $base_loads] 0 [expr {$over - 1}]] {
            lappend new_loads [lindex $entry 0]
        }
        puts "eco: net $name moves $over base loads behind its buffer too"
    }
    set buffer [nearest_spare $pool sg13g2_buf_4 [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    if {$buffer eq ""} {
        error "eco: no free spare buffer for net $name"
    }
    refuse_taken [list $buffer] $taken
    dict set pool sg13g2_buf_4 [lsearch -all -inline -not -exact [dict get $pool sg13g2_buf_4] $buffer]
    $buffer setDoNotTouch 0
    lappend touched [[untie [$buffer findITerm A]] getName]
    set buffered [odb::dbNet_create [block] [free_net_name eco_fanout_net]]
    foreach iterm $new_loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    puts "eco: net $name has $loads loads, $count of them new, which move behind [$buffer getName]"
    lappend fanout_buffers $buffer
    lappend used [list fanout_$name sg13g2_buf_4 [$buffer getName] sg13g2_buf_4]
    lappend touched [$buffered getName]
}

# long nets
# A drive-1 spare gate, or a base gate whose new loads sit far away, drives a long wire slowly: on the routed base
# eco1's merge path lost up to 1.3 ns a gate so. Where a changed net reaches a load more than long_net_um from its
# driver, the free spare buffer nearest the driver takes those loads (all loads of a spare's net, only the new
# loads of a base cell's net). It must lie within buffer_reach_um of the driver, or else in the nearer half of the
# way to the far load with a detour of at most a tenth of it. A dense cluster holds two buffers only, so the nets
# take them in order of their slack on estimated wires, worst first, which the merge path's b-side bits lost to
# the a side's when the nets went by name. A net with more than buffer_slack_ns of slack on estimated wires
# takes none, so that the buffers stay for the nets of a later stepping that need them: eco2's register-read nets
# took the buffers beside the merge rule's b side, which eco3 then drove 275 to 450 um unbuffered. The estimate
# read eco1's merge path 0.9 ns better than its extraction, hence the margin.
set buffer_slack_ns 1.5
set used_spares [lmap entry $used {lindex $entry 2}]
set long_buffers {}
set long_nets {}
estimate_parasitics -placement
foreach name [lsort -unique $touched] {
    set net [find_net $name]
    if {$net eq "NULL" || [lsearch {POWER GROUND CLOCK RESET} [$net getSigType]] >= 0 || [llength [$net getITerms]] > 16} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0 || [is_flop [$driver getInst]] && [string match spare_* [[$driver getInst] getName]]} {
        continue
    }
    set driver_name [[$driver getInst] getName]
    if {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set from_spare [expr {[lsearch -exact $used_spares $driver_name] >= 0}]
    lassign [inst_center [$driver getInst]] driver_x driver_y
    set far 0
    set far_point {}
    set moving {}
    foreach iterm $loads {
        set load_name [[$iterm getInst] getName]
        if {!$from_spare && [lsearch -exact $used_spares $load_name] < 0} {
            continue
        }
        # a new register's reset and scan pins join their trees below
        if {[is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] ne "D"} {
            continue
        }
        lappend moving $iterm
        lassign [inst_center [$iterm getInst]] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $far} {
            set far [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            set far_point [list $x $y]
        }
    }
    if {$far <= $long_net_um * 1000 || ![llength $moving]} {
        continue
    }
    set slack [get_property [get_pins "$driver_name/[[$driver getMTerm] getName]"] slack_max]
    if {![string is double -strict $slack]} {
        set slack 1e9
    }
    lappend long_nets [list $name $driver_name $driver_x $driver_y $far $far_point $moving $slack]
}
foreach entry [lsort -real -index 7 $long_nets] {
    lassign $entry name driver_name driver_x driver_y far far_point moving slack
    set net [find_net $name]
    if {$slack > $buffer_slack_ns} {
        puts "eco: net $name reaches [format %.0f [expr {$far / 1000.0}]] um from $driver_name with\
            [format %.2f $slack] ns of slack on estimated wires, left unbuffered"
        continue
    }
    set buffer ""
    set best 0
    foreach spare [expr {[dict exists $pool sg13g2_buf_4] ? [dict get $pool sg13g2_buf_4] : {}}] {
        lassign [inst_center $spare] buffer_x buffer_y
        set away [expr {abs($buffer_x - $driver_x) + abs($buffer_y - $driver_y)}]
        set detour [expr {$away + [distance [list $buffer_x $buffer_y] $far_point] - $far}]
        if {$away > $buffer_reach_um * 1000 && ($away > $far / 2 || $detour > $far / 10)} {
            continue
        }
        if {$buffer eq "" || $away < $best} {
            set buffer $spare
            set best $away
        }
    }
    if {$buffer eq ""} {
        puts "eco: net $name reaches [format %.0f [expr {$far / 1000.0}]] um from $driver_name, no free buffer near it"
        continue
    }
    refuse_taken [list $buffer] $taken
    dict set pool sg13g2_buf_4 [lsearch -all -inline -not -exact [dict get $pool sg13g2_buf_4] $buffer]
    $buffer setDoNotTouch 0
    lappend touched [[untie [$buffer findITerm A]] getName]
    set buffered [odb::dbNet_create [block] [free_net_name eco_long_net]]
    foreach iterm $moving {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    puts "eco: net $name reaches [format %.0f [expr {$far / 1000.0}]] um from $driver_name, [llength $moving] loads move behind [$buffer getName]"
    lappend long_buffers $buffer
    lappend used [list long_$name sg13g2_buf_4 [$buffer getName] sg13g2_buf_4]
    lappend touched [$buffered getName]
}

# clock and reset
# A spare flop that takes a new register joins a leaf of the tree that already clocks registers of that register's
# module, and a leaf of its reset tree, so no clock or reset buffer is added.
foreach entry $new_registers {
    lassign $entry inst name clock
    lappend touched [[join_clock_leaf $inst $tree_fanout $name $clock] getName]
    lappend touched {*}[join_reset_leaf $inst $tree_fanout]
    puts "eco: register $name on [$inst getName], clock leaf [[[$inst findITerm CLK] getNet] getName]"
}

# scan
# Each such flop goes into the chain behind its nearest register of the same clock, and the revision's chains are
# written out for the shift simulation and the hand-off.
set chains [read_scan_chains $::env(ECO_CHAINS_IN)]
foreach entry $new_registers {
    set inst [lindex $entry 0]
    lassign [insert_into_chain $inst $chains] chains nets
    lappend touched {*}$nets
}
write_chain_table $::env(ECO_CHAINS_OUT) $chains

# used spare gates and the tie nets stay held, as in the base
foreach entry $used {
    set spare [[block] findInst [lindex $entry 2]]
    if {![is_flop $spare]} {
        $spare setDoNotTouch 1
    }
}
foreach net [[block] getNets] {
    if {[string match spare_*_tie_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# timing on estimated wires, ahead of routing
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report_dir/setup_placed.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $report_dir/hold_placed.rpt

# the patched database, with the touched nets unrouted, for routing with every other wire held
set touched [lsort -unique $touched]
foreach name $touched {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set out [open $report_dir/touched_nets.txt w]
foreach name $touched {
    if {[[block] findNet $name] ne "NULL"} {
        puts $out $name
    }
}
close $out
set changed_cells [concat [lmap entry $used {lindex $entry 2}] $eco_remove_cells]
foreach name $touched {
    if {[string match spare_*_tie_* $name]} {
        lappend changed_cells [regsub {_tie_(\d+)$} $name {_tielo_\1}]
    }
}
# the signal pins of the changed cells, widened by a track's clearance, which held wires must leave free
set clearance [dbu 0.2]
set out [open $report_dir/changed_pins.txt w]
foreach name [lsort -unique $changed_cells] {
    foreach iterm [[find_inst $name] getITerms] {
        if {[is_supply $iterm]} {
            continue
        }
        set box [$iterm getBBox]
        puts $out "[expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}]\
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]"
    }
}
close $out
write_def $report_dir/patched.def

# what changed, against the base
set out [open $report_dir/spares_used.tsv w]
puts $out "patch_cell\tpatch_master\tspare\tspare_master"
foreach entry $used {
    puts $out [join $entry \t]
}
close $out
# every spare of the layout that a revision uses, the starting layout's first
set out [open $report_dir/spares_map.tsv w]
puts $out "patch_cell\tpatch_master\tspare\tspare_master"
dict for {spare row} $taken {
    puts $out [join $row \t]
}
foreach entry $used {
    puts $out [join $entry \t]
}
close $out

# the spares left for a later change
set out [open $report_dir/spares_left.tsv w]
puts $out "spare\tspare_master\tx_um\ty_um"
dict for {master spares} $pool {
    foreach spare $spares {
        lassign [inst_center $spare] x y
        puts $out "[$spare getName]\t$master\t[format %.2f [expr {double($x) / [dbu 1]}]]\t[format %.2f [expr {double($y) / [dbu 1]}]]"
    }
}
close $out

set by_master [dict create]
foreach entry $used {
    dict incr by_master [lindex $entry 3]
}
set out [open $report_dir/changes.txt w]
puts $out "base_cells $base_cells"
puts $out "patch_cells [llength $eco_new_cells]"
puts $out "spares_used [llength $used]"
dict for {master count} $by_master {
    puts $out "spares_used_$master $count of [dict get $free_before $master]"
}
puts $out "dead_cells [llength $eco_remove_cells]"
puts $out "reconnected_pins [llength $eco_reconnect]"
puts $out "new_registers [llength $new_registers]"
puts $out "fanout_buffers [llength $fanout_buffers]"
puts $out "touched_nets [llength $touched]"
close $out

