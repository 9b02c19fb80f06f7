set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set mode $::env(CHECK_MODE)
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "FAULT: $text"
}

# libraries, slow corner; the database brings its own technology and cell views
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# constraints that name nothing
# OpenSTA only warns where a name matches no object, and the command then acts on less than it says.
with_output_to_variable messages { read_sdc $::env(CHECK_SDC) }
puts $messages
foreach line [split $messages "\n"] {
    if {[regexp {not found|no valid objects|does nothing|not allowed} $line]} {
        fault "$mode: $line"
    }
}

# unconstrained paths
# findings go to a list for this mode, and only what every mode leaves untimed is a fault,
# since the scan inputs of the flops are timed in shift alone and the scan outputs have a budget in shift alone.
with_output_to_variable setup { check_setup -verbose }
puts $setup
set untimed [open $::env(CHECK_UNTIMED) w]
set kind ""
foreach line [split $setup "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} continue
    set name [string trim $line]
    if {$name eq "" || $kind eq ""} continue

    # an asynchronous input has no input delay but a set_max_delay that keeps its paths timed,
    # and an input that drives nothing yet has no path at all
    if {[string match "input ports missing*" $kind]} {
        set port [get_ports $name]
        set loads [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]
        if {!$loads || [llength [find_timing_paths -from $port -path_delay max]]} continue
    }
    # a spare flop's clock is tied low until a revision joins it to a leaf
    if {[string match "unclocked register*" $kind] && [regexp {^spare_\d+_\d+_sdfrbpq_1_\d+/CLK$} $name]} continue
    puts $untimed "$kind: $name"
}
close $untimed

# placement
if {[catch {check_placement -verbose} message]} {
    fault "check_placement: $message"
}

# macros
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fault "macro $name is not placed"
        continue
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fault "macro $name lies off the manufacturing grid at ($x, $y)"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name is not inside the core"
    }
    foreach {other area} $placed {
        lassign $area left bottom right top
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            fault "macros $name and $other overlap"
        }
    }
    lappend placed $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "macros checked: [expr {[llength $placed] / 2}]"

# supplies
set loose 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr loose
            if {$loose <= 10} {
                fault "supply pin [$inst getName]/[[$term getMTerm] getName] is not connected"
            }
        }
    }
}
if {$loose > 10} {
    fault "[expr {$loose - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        fault "supply net $net is missing"
    } elseif {[catch {check_power_grid -net $net} message]} {
        fault "check_power_grid $net: $message"
    }
}

puts "CHECK $mode: [llength $faults] faults"
if {[llength $faults]} {
    exit 1
}
