# CORNERS
if {[info exists env(FAST_STD_LIBS)]} {
    set fast_libs [concat $env(FAST_STD_LIBS) $env(FAST_DRIVER_LIB)]
} else {
    set fast_libs [string map {_SS_ _FF_} [concat $env(STD_LIBS) $env(DRIVER_LIB)]]
}
set corners {slow fast}
define_corners {*}$corners
foreach library [concat $env(STD_LIBS) $env(DRIVER_LIB) $env(MACRO_LIBS)] {
    read_liberty -corner slow $library
}
foreach library [concat $fast_libs $env(MACRO_LIBS)] {
    read_liberty -corner fast $library
}

# LIMITS
# Specification: sample-domain skew within 80 ps, port registers within
# 25 ps of the domain's mean arrival at every corner.
set clock_name sample_clk
set skew_limit [expr {[info exists env(SKEW_LIMIT_PS)] ? $env(SKEW_LIMIT_PS) : 80.0}]
set port_limit [expr {[info exists env(PORT_LIMIT_PS)] ? $env(PORT_LIMIT_PS) : 25.0}]

# DESIGN
read_db $env(DATABASE)
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
source $env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists env(SPEF)] && $env(SPEF) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $env(SPEF)
    }
    set wires "extracted wires from $env(SPEF)"
} else {
    estimate_parasitics -placement
    set wires "wires estimated from the placement"
}

# SINKS
# Every register clock pin of the clock and every clock pin of a macro.
# Clock gates pass the clock on, so they are no sinks.
set clock [get_clocks $clock_name]
set sinks {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set gate 0
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set gate 1
        }
    }
    if {!$gate} {
        dict set sinks [get_full_name $pin] $pin
    }
}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin is_clock] && [$pin net] ne "NULL"} {
                dict set sinks [get_full_name $pin] $pin
                dict set macros [get_full_name $pin] 1
            }
        }
    }
}

# PORT REGISTERS
# The registers right at the sample input and at the stream interface.
set port_registers {}
foreach pin [get_fanout -from [get_ports {smp_* m_axis_tready}] -endpoints_only] {
    lappend port_registers [$pin instance]
}
foreach pin [get_fanin -to [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}] -startpoints_only] {
    if {![$pin is_top_level_port]} {
        lappend port_registers [$pin instance]
    }
}
set port_clock_pins {}
foreach inst [lsort -unique $port_registers] {
    foreach pin [get_pins -of_objects $inst] {
        if {[dict exists $sinks [get_full_name $pin]]} {
            lappend port_clock_pins [get_full_name $pin]
        }
    }
}
if {[llength $port_clock_pins] == 0} {
    puts "SKEW no port registers found"
    exit 1
}

# ARRIVALS
# The latency of a sink is midway between its early and late arrival of
# the rising edge, in each corner's own session of the timer.
proc arrival {pin corner} {
    global clock_name
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set head "($clock_name ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

set failed 0
puts "SKEW $clock_name, [dict size $sinks] sinks ([dict size $macros] macro clock pins), [llength $port_clock_pins] port registers, $wires"
foreach corner $corners {
    set times {}
    set flop_times {}
    set missing 0
    dict for {name pin} $sinks {
        set time [arrival $pin $corner]
        if {$time eq ""} {
            incr missing
            continue
        }
        dict set times $name $time
        if {![dict exists $macros $name]} {
            lappend flop_times $time
        }
    }
    if {$missing > 0} {
        puts "SKEW $corner: $missing sinks have no arrival of $clock_name"
        set failed 1
    }
    set values [dict values $times]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
    set skew [expr {$latest - $earliest}]

    set worst_port 0.0
    set worst_port_name ""
    foreach name $port_clock_pins {
        set offset [expr {[dict get $times $name] - $mean}]
        if {abs($offset) >= abs($worst_port)} {
            set worst_port $offset
            set worst_port_name $name
        }
    }
    set macro_times [lmap name [dict keys $macros] {expr {[dict get $times $name] - $mean}}]

    puts [format "SKEW %s insertion delay mean %.1f ps, earliest %.1f ps, latest %.1f ps" $corner $mean $earliest $latest]
    puts [format "SKEW %s skew %.1f ps (limit %.1f)" $corner $skew $skew_limit]
    puts [format "SKEW %s port registers at most %+.1f ps from the mean (limit %.1f), worst %s" \
        $corner $worst_port $port_limit $worst_port_name]
    if {[llength $macro_times]} {
        puts [format "SKEW %s macro clock pins from %+.1f to %+.1f ps against the mean" $corner \
            [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
    }
    if {$skew > $skew_limit} {
        puts "SKEW $corner FAIL: skew over its limit"
        set failed 1
    }
    if {abs($worst_port) > $port_limit} {
        puts "SKEW $corner FAIL: port registers too far from the mean"
        set failed 1
    }
}

if {$failed} {
    puts "SKEW FAILED"
    exit 1
}
puts "SKEW PASSED"
