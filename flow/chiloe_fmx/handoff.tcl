source [file join [file dirname [info script]] setup.tcl]
source $root_dir/flow/lib/layout.tcl

set clock_tree_built 1
set view $::env(HANDOFF_VIEW)
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
set manifest $handoff_dir/MANIFEST.txt
file mkdir $handoff_dir

proc list_view {name how} {
    set channel [open $::manifest a]
    puts $channel [format "%-24s %11d  %s" $name [file size $::handoff_dir/$name] $how]
    close $channel
}

# typical corner, for the timing model only
set lib_files(typ) [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach cell $macro_cells {
    lappend lib_files(typ) $kit/sg13g2_sram/lib/${cell}_typ_1p20V_25C.lib
}

# layout, netlists and parasitics
if {$view eq "layout"} {
    open_stage finish
    set channel [open $manifest w]
    puts $channel "$design hand-off views, from $results_dir/finish/$design.odb"
    puts $channel ""
    close $channel

    file copy -force $results_dir/finish/$design.gds $handoff_dir/$design.gds
    list_view $design.gds "stream of the routed and filled block, copied from the finish stage"

    # The abstract blocks every layer in use over the whole die, TopMetal1 too. The block has nothing on TopMetal1
    # but its supply straps, which are pins, so that obstruction is taken out to leave the chip's vias onto them free.
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
    set channel [open $handoff_dir/$design.lef]
    set text [read $channel]
    close $channel
    if {[regsub {\n    LAYER TopMetal1 ;\n(     RECT [^\n]*\n)+} $text \n text] != 1} {
        error "handoff: no TopMetal1 obstruction found in $design.lef"
    }
    set channel [open $handoff_dir/$design.lef w]
    puts -nonewline $channel $text
    close $channel
    list_view $design.lef "abstract, obstructed over the die on Metal1 to Metal5, supply pins on TopMetal1"

    write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $handoff_dir/$design.v
    list_view $design.v "netlist for timing and simulation, without supply pins and fill cells"
    write_verilog -include_pwr_gnd $handoff_dir/${design}_power.v
    list_view ${design}_power.v "netlist with VDD and VSS on every cell, fill cells included, for LVS"

    # The platform has one extraction model, whose capacitance is scaled for the slow and fast corners and
    # taken as it is at the typical one, as sign-off does.
    set corner_capacitance_scale(typ) 1.0
    set corners {slow typ fast}
    write_corner_spefs $handoff_dir/$design
    foreach corner $corners {
        list_view ${design}_$corner.spef "extracted with rcx_patterns.rules, capacitance times $corner_capacitance_scale($corner)"
    }
}

# constraints of the mode that LAYOUT_SDC names, as read on the routed block
if {$view eq "sdc"} {
    open_stage finish $results_dir/finish/$design
    set mode [file rootname [file tail $sdc_file]]
    write_sdc -digits 6 $handoff_dir/$mode.sdc
    list_view $mode.sdc "constraints/$mode.sdc as read on the routed block with the tree built, at the slow and fast corners"
}

# timing model of one corner
# Each corner is written in a session of its own, because with several corners loaded the fast model takes the
# slow clock-to-output. The input driving cell is dropped from the constraints, since the model would count it
# into every arc and the chip gives the block's inputs drivers of its own.
if {$view eq "model"} {
    set corner $::env(HANDOFF_CORNER)
    set corners [list $corner]
    proc ::sta::set_driving_cell {args} {}
    set spef_file ${design}_$corner.spef
    open_database finish
    read_spef $handoff_dir/$spef_file
    read_constraints
    write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
    set libraries [lmap file $lib_files($corner) {file rootname [file tail $file]}]
    list_view ${design}_$corner.lib "timing model from [file tail $sdc_file] without driving cells, on the extraction $spef_file and [join $libraries {, }]"
}
