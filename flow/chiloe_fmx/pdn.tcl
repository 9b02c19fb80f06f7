# supplies
# VDDARRAY! of every SRAM joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The chip feeds the block from its TopMetal2 grid where that crosses the TopMetal1 straps, which are the
# block's supply pins, taken here every 200 um along each strap. The straps are as wide as TopMetal1's 25%
# minimum density asks and 50 um apart, so no cell is over 25 um of rail from a via stack. With those vias
# held to four columns, so that Metal2 and Metal4 keep their tracks under the straps, the placement estimate
# is about 1% of the supply on each net against the 3% allowed. Metal5 straps are drawn over the SRAMs
# alone, because in the logic they cut the rails' vias to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins

add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# sram grids
# The SRAMs' own supply is VDD! in the bottom 39 um and VDDARRAY! and VSS! above, all upright on Metal4.
# A VDD strap 15 um inside both the bottom and top edge crosses VDD! in either orientation.
foreach cell $macro_cells {
    set height [microns [[[ord::get_db] findMaster $cell] getHeight]]
    set pitch [expr {floor(($height - 30.0) / 3 * 100) / 100}]
    define_pdn_grid -macro -name $cell -cells $cell -halo $macro_halo -grid_over_boundary
    add_pdn_stripe -grid $cell -layer Metal5 -width $macro_strap_width -pitch $pitch \
        -offset [expr {15.0 - $macro_strap_width / 2}] -starts_with POWER
    add_pdn_connect -grid $cell -layers {Metal4 Metal5}
    add_pdn_connect -grid $cell -layers {Metal5 TopMetal1}
}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}
