source [file join [file dirname [info script]] setup.tcl]

set_thread_count $thread_count
read_lefs
read_libraries
read_verilog $netlist
link_design $design
read_constraints

# outline
set database [ord::get_db]
set two_port [$database findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set one_port [$database findMaster RM_IHPSG13_1P_512x32_c2_bm_bist]
set two_port_height [microns [$two_port getHeight]]
set one_port_height [microns [$one_port getHeight]]

set synthesized_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set synthesized_area [expr {$synthesized_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

if {$outline_frozen} {
    lassign $frozen_core core_width core_height
} else {
    set core_width [expr {sqrt($synthesized_area / $utilization * $aspect_ratio)}]
    set core_height [expr {$core_width / $aspect_ratio}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# The bands are fixed heights above the south edge, so a small netlist cannot shrink the core below them.
set least_height [expr {$deskew_band + 2 * $two_port_height + $deskew_channel + $channel_min + $one_port_height}]
if {$core_height < $least_height} {
    puts "floorplan: core height [format %.2f $core_height] raised to the macro bands' [format %.2f $least_height]"
    set core_height [expr {ceil($least_height / $row_height) * $row_height}]
}

lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: synthesized area %.3f mm2, core %.2f x %.2f um, utilization %.1f%%" \
    [expr {$synthesized_area / 1e6}] $core_width $core_height \
    [expr {100 * $synthesized_area / ($core_width * $core_height)}]]

# Synthesis buffers are taken out, since they were chosen before the cells had places; repair rebuilds them.
remove_buffers

# tracks
# Metal1 to Metal5 are put on the cells' own grid, 0.48 across and 0.42 along the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
align_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros
# Ring A sits in the west half and ring B mirrors it in the east. Position is counted in macros from the side,
# orientation is R0 (pins south) or MX (pins north), so the Metal4 supply straps always run upright.
set macro_plan {
    u_rx_a.u_codeword_buffer.u_mem   codeword      west   0  R0
    u_local_in.u_buffer.u_mem        codeword      centre 0  R0
    u_rx_b.u_codeword_buffer.u_mem   codeword      east   0  R0
    u_slot_table.u_table_a0.u_mem    slot          west   0  MX
    u_slot_table.u_table_a1.u_mem    slot          west   1  MX
    u_slot_table.u_table_b0.u_mem    slot          east   0  MX
    u_slot_table.u_table_b1.u_mem    slot          east   1  MX
    u_deskew.u_buffer_a1.u_mem       deskew_lower  west   0  MX
    u_deskew.u_buffer_a0.u_mem       deskew_upper  west   0  R0
    u_deskew.u_buffer_b1.u_mem       deskew_lower  east   0  MX
    u_deskew.u_buffer_b0.u_mem       deskew_upper  east   0  R0
    u_equalizer.u_bank_0.u_mem       equalizer     west   0  R0
    u_equalizer.u_bank_1.u_mem       equalizer     west   1  R0
    u_equalizer.u_bank_2.u_mem       equalizer     east   1  R0
    u_equalizer.u_bank_3.u_mem       equalizer     east   0  R0
}
set band_bottom(codeword) $codeword_band
set band_bottom(slot) $slot_band
set band_bottom(deskew_lower) $deskew_band
set band_bottom(deskew_upper) [expr {$deskew_band + $two_port_height + $deskew_channel}]
set band_bottom(equalizer) [expr {$core_height - $one_port_height}]

set macros {}
foreach inst [[block] getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend macros [plain_name [$inst getName]]
    }
}

foreach {pattern band side position orient} $macro_plan {
    set name [lsearch -inline -glob $macros $pattern]
    if {$name eq ""} {
        error "floorplan: no macro matches $pattern"
    }
    set inst [[block] findInst $name]
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set pitch [expr {$width + $macro_gap}]
    switch $side {
        west {set x [expr {$position * $pitch}]}
        east {set x [expr {$core_width - $position * $pitch - $width}]}
        centre {set x [expr {($core_width - $width) / 2}]}
    }
    set x [expr {floor($x / $site_width + 1e-6) * $site_width}]
    if {$band eq "equalizer"} {
        set y [expr {floor($band_bottom($band) / $row_height + 1e-6) * $row_height}]
    } else {
        set y [expr {ceil($band_bottom($band) / $row_height - 1e-6) * $row_height}]
    }
    place_macro -macro_name $name -location [list [expr {$margin_x + $x}] [expr {$margin_y + $y}]] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# rows
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ring pins
# Each ring's receive and transmit buses run in bit order from the block's side towards the centre, ring B as the
# mirror of ring A, so that the port registers of both rings see the same wires.
foreach ring {a b} {
    foreach {bus start} [list rx $ring_rx_start tx $ring_tx_start] {
        foreach port [get_ports ring_${ring}_${bus}_data*] {
            regexp {\[([0-9]+)\]} [get_name $port] all bit
            set x [expr {$start + $bit * $ring_pin_pitch}]
            if {$ring eq "b"} {
                set x [expr {$core_width - $x}]
            }
            place_pin -pin_name [get_name $port] -layer $pin_layer_horizontal_edge \
                -location [list [expr {$margin_x + $x}] 0] -force_to_die_boundary
        }
    }
}
set centre [expr {$margin_x + $core_width / 2}]
place_pin -pin_name clk_line -layer $pin_layer_horizontal_edge -location [list $centre 0] -force_to_die_boundary
place_pin -pin_name rst_line_n -layer $pin_layer_horizontal_edge \
    -location [list [expr {$centre + $ring_pin_pitch}] 0] -force_to_die_boundary

# host and local pins
# The pin placer chooses these places from the netlist's connections, so an RTL change can move them. The
# outline's pins are held at release 1.0's places from frozen_pins, and the placer runs only while they are not.
if {$pins_frozen} {
    set table [open $frozen_pins]
    while {[gets $table line] >= 0} {
        if {[string match "#*" $line] || [string match "pin\t*" $line]} {
            continue
        }
        lassign [split $line \t] name layer x y
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    }
    close $table
    foreach bterm [[block] getBTerms] {
        if {[llength [$bterm getBPins]] == 0} {
            error "floorplan: pin [$bterm getName] has no place in $frozen_pins"
        }
    }
} else {
    # local stream pins, north, between the equalizer banks
    proc macro_box {name} {
        set box [[[block] findInst $name] getBBox]
        return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
    set west_bank [macro_box u_equalizer.u_bank_1.u_mem]
    set east_bank [macro_box u_equalizer.u_bank_2.u_mem]
    set local_from [expr {[lindex $west_bank 2] + $pin_edge_margin}]
    set local_to [expr {[lindex $east_bank 0] - $pin_edge_margin}]
    set_io_pin_constraint -pin_names [get_ports loc_*] -region top:$local_from-$local_to

    # apb, scan and their clock and reset, east, beside the channel between the deskew pairs
    set lower_pair [macro_box u_deskew.u_buffer_b1.u_mem]
    set upper_pair [macro_box u_deskew.u_buffer_b0.u_mem]
    set host_from [expr {[lindex $lower_pair 3] + $pin_edge_margin}]
    set host_to [expr {[lindex $upper_pair 1] - $pin_edge_margin}]
    set_io_pin_constraint -pin_names [get_ports {apb_* pclk presetn scan_*}] -region right:$host_from-$host_to

    # buses stay in bit order
    foreach bus {loc_in_data loc_in_channel loc_out_data loc_out_channel apb_paddr apb_pwdata apb_prdata
                 scan_in scan_out} {
        set names [lsort -dictionary [lmap port [get_ports $bus*] {get_name $port}]]
        set_io_pin_constraint -pin_names $names -group -order
    }

    place_pins -hor_layers $pin_layer_vertical_edge -ver_layers $pin_layer_horizontal_edge
}

# scan flops
puts "floorplan: [swap_scan_flops] flops swapped for their scan twins"

# ring regions
# The registers of each ring's receiver and transmitter stay in its own half of the south band, below the codeword
# buffers, with its pins and port registers, and draw their logic there. Other cells may still use the room.
set half [expr {$core_width / 2}]
foreach ring {a b} from [list 0 $half] {
    set region [odb::dbRegion_create [block] ring_$ring]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu [expr {$margin_x + $from}]] [dbu $margin_y] \
        [dbu [expr {$margin_x + $from + $half}]] [dbu [expr {$margin_y + $codeword_band - $macro_halo}]]
    set group [odb::dbGroup_create $region ring_$ring]
    foreach inst [[block] getInsts] {
        if {[regexp "^u_(rx|tx)_$ring\\." [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
            $group addInst $inst
        }
    }
}

# power grid
source $flow_dir/pdn.tcl

# pin order for the hand-off
set pins {}
foreach bterm [[block] getBTerms] {
    if {[lsearch {POWER GROUND} [$bterm getSigType]] >= 0} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                lappend pins [list 4 top $x $x $y [$bterm getName] [[$box getTechLayer] getName]]
            }
        }
        continue
    }
    lassign [pin_center $bterm] x y
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set x [microns $x]
    set y [microns $y]
    if {$y <= $margin_y} {
        lappend pins [list 0 south $x $x $y [$bterm getName] $layer]
    } elseif {$x >= $die_width - $margin_x} {
        lappend pins [list 1 east $y $x $y [$bterm getName] $layer]
    } elseif {$y >= $die_height - $margin_y} {
        lappend pins [list 2 north [expr {-$x}] $x $y [$bterm getName] $layer]
    } else {
        lappend pins [list 3 west [expr {-$y}] $x $y [$bterm getName] $layer]
    }
}
file mkdir $results_dir/floorplan
set out [open $results_dir/floorplan/pin_order.txt w]
puts $out "edge\tpin\tlayer\tx_um\ty_um"
foreach pin [lsort -integer -index 0 [lsort -real -index 2 $pins]] {
    lassign $pin rank edge key x y name layer
    puts $out [format "%s\t%s\t%s\t%.3f\t%.3f" $edge $name $layer $x $y]
}
close $out

# supply feeds
# The chip's TopMetal2 grid is taken to cross every strap at this pitch, for the drop estimates and sign-off.
set out [open $results_dir/floorplan/supply_feeds.csv w]
puts $out "net,layer,x_um,y_um"
foreach net {VDD VSS} {
    foreach bpin [[[block] findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set bottom [microns [$box yMin]]
            set top [microns [$box yMax]]
            if {$top - $bottom < $chip_feed_pitch} {
                continue
            }
            for {set y [expr {$bottom + $chip_feed_pitch / 2}]} {$y < $top} {set y [expr {$y + $chip_feed_pitch}]} {
                puts $out [format "%s,%s,%.3f,%.3f" $net [[$box getTechLayer] getName] $x $y]
            }
        }
    }
}
close $out

# pin-side registers
# The ring port registers sit in the first rows above their pins, because the PHY budget leaves 2.8 ns between
# pin and register. The SRAM read registers take the macro's late data straight from its pins.
set targets {}
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {![regexp {^ring_[ab]_(rx|tx)_data} $name all bus]} {
        continue
    }
    set term [expr {$bus eq "rx" ? "D" : "Q"}]
    set register [register_on_net [$bterm getNet] $term]
    if {$register ne ""} {
        lappend targets [list $register [lindex [pin_center $bterm] 0]]
    }
}
set core_box [[block] getCoreArea]
set left_over [place_beside_edge $targets [$core_box yMin] 1]
puts "floorplan: [llength $targets] port registers placed, $left_over left to the placer"

foreach name $macros {
    set inst [[block] findInst $name]
    set box [$inst getBBox]
    set targets {}
    foreach iterm [$inst getITerms] {
        if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set register [register_on_net [$iterm getNet] D]
        if {$register ne ""} {
            set pin_box [$iterm getBBox]
            lappend targets [list $register [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        }
    }
    if {[$inst getOrient] eq "R0"} {
        set left_over [place_beside_edge $targets [$box yMin] -1]
    } else {
        set left_over [place_beside_edge $targets [$box yMax] 1]
    }
    puts "floorplan: [llength $targets] read registers at $name, $left_over left to the placer"
}

save_stage floorplan
