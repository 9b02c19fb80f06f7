set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set mode $::env(CLOCK_MODE)
set skew_limit 0.6
set insertion_limit 3.0
set misses 0

proc miss {text} {
    incr ::misses
    puts "MISS: $text"
}

# libraries
define_corners slow fast
set suffixes(slow) {slow_1p08V_125C slow_1p08V_125C}
set suffixes(fast) {fast_1p32V_m40C fast_1p32V_m55C}
foreach corner {slow fast} {
    lassign $suffixes($corner) cell_suffix macro_suffix
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_suffix.lib
    foreach macro $::env(MACROS) {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$macro_suffix.lib
    }
}
read_db $::env(CLOCK_DB)

# parasitics and constraints
# The extraction is the one that the flow's timing after routing reads, with sign-off's cut resistances and each
# corner's capacitance scaling. It is read ahead of the constraints, as in the flow, since the port delays take
# their reference register from the clock arrivals, and they follow the tree only once it is declared built.
foreach corner {slow fast} {
    set spef $::env(CLOCK_SPEF_PREFIX)_$corner.spef
    if {![file exists $spef]} {
        puts "CLOCK TARGETS: no extraction $spef"
        exit 1
    }
    read_spef -corner $corner $spef
}
set clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $platform/setRC.tcl
set parasitics "the flow's corner extractions"

# early and late arrival of the rising clock at a pin
proc arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\(clk_line \^\) r ([-0-9.]+):([-0-9.]+)} $text all early late]} {
        return {}
    }
    return [list $early $late]
}

proc clock_pin {cell} {
    return [get_pins -of_objects $cell -filter "is_clock==1"]
}

# tie cells take the name of the register that they serve, so only cells with a clock pin count
proc registers_named {pattern} {
    set registers {}
    foreach cell [get_cells -quiet $pattern] {
        if {[clock_pin $cell] ne ""} {
            lappend registers $cell
        }
    }
    return $registers
}

# ring port registers
set port_pins {}
foreach pattern {u_rx_a.rx_port* u_rx_b.rx_port* u_tx_a.tx_port_q* u_tx_b.tx_port_q*} {
    set cells [registers_named $pattern]
    if {[llength $cells] != 32} {
        miss "$mode: $pattern matches [llength $cells] registers, not 32"
    }
    foreach cell $cells {
        lappend port_pins [clock_pin $cell]
    }
}

# SRAMs, by their LEF class
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}

# every register clock pin of clk_line, for the insertion delay
set register_pins {}
foreach pin [all_registers -clock clk_line -clock_pins] {
    if {[get_full_name [get_property $pin instance]] ni $macros} {
        lappend register_pins $pin
    }
}

# SRAM clock pins and the registers that take their read data
set macro_pairs {}
foreach name $macros {
    set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
    set two_port [expr {[get_pins -quiet $name/B_CLK] ne ""}]
    foreach port {A B} {
        set clock [get_pins -quiet $name/${port}_CLK]
        if {$clock eq ""} {
            continue
        }
        set data [expr {$two_port ? "[string tolower $port]_read_data" : "read_data"}]
        set readers [registers_named $wrapper.$data*]
        if {[llength $readers] > 0} {
            lappend macro_pairs $clock $readers
        } elseif {!$two_port} {
            miss "$mode: no read registers found for $name/${port}_CLK"
        }
    }
}

puts [format "%-6s %-6s %10s %10s %10s %10s %10s  %s" mode corner port_early port_late port_skew insertion macro_advance deepest]
# The port registers' spread runs from the earliest early to the latest late arrival, the strictest reading.
foreach corner {slow fast} {
    set earliest {}
    set latest {}
    foreach pin $port_pins {
        lassign [arrival $pin $corner] early late
        if {$early eq ""} {
            miss "$mode $corner: no clk_line arrival at [get_full_name $pin]"
            continue
        }
        if {$earliest eq "" || $early < $earliest} {
            set earliest $early
        }
        if {$latest eq "" || $late > $latest} {
            set latest $late
        }
    }
    set skew [expr {$latest - $earliest}]
    if {$skew > $skew_limit} {
        miss "$mode $corner: port registers spread over [format %.3f $skew] ns, more than $skew_limit"
    }

    set insertion 0.0
    foreach pin $register_pins {
        lassign [arrival $pin $corner] early late
        if {$late ne "" && $late > $insertion} {
            set insertion $late
            set deepest [get_full_name $pin]
        }
    }
    if {$insertion > $insertion_limit} {
        miss "$mode $corner: insertion delay [format %.3f $insertion] ns at $deepest, more than $insertion_limit"
    }

    # A macro that is clocked later than its read registers takes time from the read path, which binds. Arrivals
    # are compared midway between early and late, since the derates on their shared tree cancel in a timing check.
    set advance ""
    foreach {clock readers} $macro_pairs {
        lassign [arrival $clock $corner] macro_early macro_late
        foreach reader $readers {
            lassign [arrival [clock_pin $reader] $corner] early late
            set margin [expr {($early + $late - $macro_early - $macro_late) / 2}]
            if {$advance eq "" || $margin < $advance} {
                set advance $margin
            }
            if {$margin < 0} {
                miss "$mode $corner: [get_full_name $clock] arrives [format %.3f [expr {-$margin}]] ns after [get_full_name $reader]"
            }
        }
    }
    puts [format "%-6s %-6s %10.3f %10.3f %10.3f %10.3f %10.3f  %s" $mode $corner $earliest $latest $skew $insertion $advance $deepest]
}

# clock slew
# A set_max_transition -clock_path in the constraints would need the slew at every pin of the tree, which this
# script does not measure yet, so such a limit counts as a miss.
set limited 0
foreach file [glob [file dirname $::env(CLOCK_SDC)]/*] {
    set channel [open $file]
    if {[regexp {set_max_transition[^\n]*-clock_path} [read $channel]]} {
        set limited 1
    }
    close $channel
}
if {$limited} {
    miss "$mode: the constraints limit clock-path slew, which this script does not measure"
} else {
    puts "clock path slew: not limited by the constraints"
}

if {$misses > 0} {
    puts "CLOCK TARGETS: $misses misses in $mode, on $parasitics"
    exit 1
}
puts "CLOCK TARGETS: met in $mode, on $parasitics"
