source [file join [file dirname [info script]] .. flow chiloe_fmx setup.tcl]

# typical corner
set corners {typ}
set lib_files(typ) [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach cell $macro_cells {
    lappend lib_files(typ) $kit/sg13g2_sram/lib/${cell}_typ_1p20V_25C.lib
}
read_libraries
read_db [file normalize $::env(POWER_DB)]
read_sdc [file normalize $::env(POWER_SDC)]
source $rc_script
estimate_parasitics -placement

# activity of the workload run, by rtl name
set activity_file $::env(POWER_ACTIVITY)
if {![file readable $activity_file]} {
    error "power: no activity file $activity_file"
}
set in [open $activity_file]
while {[gets $in line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    lassign [split $line \t] name density duty
    set activity($name) [list $density $duty]
    set scope([string range $name 0 [expr {[string last . $name] - 1}]]) 1
}
close $in
if {![array size activity]} {
    error "power: $activity_file holds no activity"
}

proc find_pin {instance pin} {
    return [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $instance]/$pin]
}

proc annotate {pins name inverted} {
    lassign $::activity($name) density duty
    if {$inverted} {
        set duty [expr {1.0 - $duty}]
    }
    set_power_activity -pins $pins -density $density -duty $duty
}

# inputs; the clocks keep their own activity
set ports 0
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {[info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -input_ports $port -density $density -duty $duty
        incr ports
    }
}

# registers, through the synthesis table of rtl names
set registers 0
set missing 0
set in [open $::env(POWER_REGISTERS)]
while {[gets $in line] >= 0} {
    lassign [split $line \t] source fate instance pin polarity
    if {[string match #* $source] || $fate ne "kept"} {
        continue
    }
    # the table names a register of a hierarchy kept in place across its boundary with a slash, the flat netlist
    # with a dot
    set source [string map {/ .} $source]
    set pins [find_pin [string map {/ .} $instance] $pin]
    if {[info exists activity($source)] && [llength $pins]} {
        annotate $pins $source [expr {$polarity ne "same"}]
        incr registers
    } else {
        incr missing
    }
}
close $in

# Macros and clock gates are cells in the rtl too, so their pins take the simulated activity by name, the clock
# gates' outputs included, which carries the clock gating into the flops' clock pins.
set cells 0
set cell_pins 0
foreach inst [[block] getInsts] {
    set name [plain_name [$inst getName]]
    if {![info exists scope($name)]} {
        continue
    }
    incr cells
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            if {[info exists activity($name.$pin)] && [llength [set pins [find_pin $name $pin]]]} {
                annotate $pins $name.$pin 0
                incr cell_pins
            }
        }
    }
}

puts [format "power: %d inputs, %d registers (%d not found), %d pins of %d macros and clock gates annotated" \
    $ports $registers $missing $cell_pins $cells]
# A register without activity takes the activity that the timer propagates, which is far from the simulated one,
# so a table that misses more than a tenth of them is refused.
if {!$cell_pins || $registers < 9 * $missing || !$registers} {
    error "power: the activity file matches too few registers or cells of the placed design"
}

# report
set report [file normalize $::env(POWER_REPORT)]
tee -file $report {report_power -corner typ}
report_activity_annotation
