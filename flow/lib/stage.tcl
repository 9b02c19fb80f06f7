proc read_lefs {} {
    foreach lef $::lef_files {
        read_lef $lef
    }
}

proc read_libraries {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib $::lib_files($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_constraints {} {
    read_sdc $::sdc_file
    source $::rc_script
    set_dont_use $::dont_use_cells
}

proc open_database {stage} {
    set_thread_count $::thread_count
    read_libraries
    read_db $::results_dir/$stage/$::design.odb
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# A routed stage reads its extraction ahead of the constraints, since the port delays take their reference
# register from the clock arrivals when the constraints are read, and sign-off reads its parasitics first.
proc open_stage {stage {spef_prefix ""}} {
    open_database $stage
    if {$spef_prefix ne ""} {
        read_corner_spefs $spef_prefix
    }
    read_constraints
}

proc save_stage {stage} {
    set folder $::results_dir/$stage
    file mkdir $folder
    write_db $folder/$::design.odb
    write_def $folder/$::design.def
}

proc block {} {
    return [ord::get_db_block]
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}
