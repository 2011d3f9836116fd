# Run on the ECO revision first, with FIGURES: it finds the leaves that took
# relocated registers and writes the figures of that revision. Run then on
# the base revision with COMPARE (that file), CELLS and REPORT: it measures
# the same leaves and writes the report of both.
source [file join [file dirname [info script]] .. flow settings.tcl]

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

read_db $env(DATABASE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
foreach corner $corners {
    read_spef -corner $corner $env(SPEF)
}
set clock [get_clocks sample_clk]

# ARRIVALS
# Midway between the early and late arrival of the rising edge, as the
# project's skew check takes it
proc arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(sample_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc db_name {pin} {
    return [[sta::sta_to_db_inst [$pin instance]] getName]
}

# SINKS
# Register clock pins of the sample clock, clock gates aside, and the
# macros' clock pins
set sinks {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set gate 0
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set gate 1
        }
    }
    if {!$gate} {
        lappend sinks $pin
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin is_clock] && [$pin net] ne "NULL"} {
                lappend sinks $pin
            }
        }
    }
}

# PORT REGISTERS
# The stream port's, which the ECO relocates, and the sample input's
set stream {}
foreach pin [get_fanin -to [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}] -startpoints_only] {
    if {![$pin is_top_level_port]} {
        lappend stream [db_name $pin]
    }
}
foreach pin [get_fanout -from [get_ports m_axis_tready] -endpoints_only] {
    lappend stream [db_name $pin]
}
set stream [lsort -unique $stream]
set sample {}
foreach pin [get_fanout -from [get_ports smp_*] -endpoints_only] {
    lappend sample [db_name $pin]
}
set sample [lsort -unique $sample]

# LEAVES
# On the ECO revision, the nets at the relocated registers' clock pins; on
# the base, the same nets by name
if {[info exists env(COMPARE)]} {
    source $env(COMPARE)
    set leaves [dict keys [dict get $eco leaves]]
} else {
    set leaves {}
    foreach name $stream {
        lappend leaves [[[$block findInst $name] findITerm CLK] getNet]
    }
    set leaves [lsort -unique [lmap net $leaves {$net getName}]]
}

# The larger of the rise and fall figure
proc load_of {net_name corner} {
    with_output_to_variable text {report_net -corner $corner -digits 3 $net_name}
    if {[regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> high]} {
        return $high
    }
    if {[regexp {Total capacitance: ([0-9.]+)} $text -> high]} {
        return $high
    }
    return ""
}

# FIGURES
set figures [dict create]
foreach corner $corners {
    set times {}
    set flop_times {}
    set by_name [dict create]
    foreach pin $sinks {
        set time [arrival $pin $corner]
        if {$time eq ""} {
            continue
        }
        lappend times $time
        if {![get_property [$pin instance] is_macro]} {
            lappend flop_times $time
            dict set by_name [db_name $pin] $time
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
    dict set figures $corner mean $mean
    dict set figures $corner skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    foreach group {stream sample} {
        set offsets [lmap name [set $group] {expr {[dict get $by_name $name] - $mean}}]
        dict set figures $corner $group [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
    foreach leaf $leaves {
        set net [$block findNet $leaf]
        set registers 0
        set relocated 0
        set leaf_times {}
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {[dict exists $by_name $name]} {
                incr registers
                lappend leaf_times [dict get $by_name $name]
                if {$name in $stream} {
                    incr relocated
                }
            }
        }
        set slews [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max
        }]
        dict set figures $corner leaves $leaf [list $registers $relocated [load_of $leaf $corner] \
            [tcl::mathfunc::min {*}$leaf_times] [tcl::mathfunc::max {*}$leaf_times] [tcl::mathfunc::max {*}$slews]]
    }
}

if {![info exists env(COMPARE)]} {
    set out [open $env(FIGURES) w]
    puts $out [list set eco [dict create leaves [dict create {*}[concat {*}[lmap leaf $leaves {list $leaf 1}]]] \
        figures $figures]]
    close $out
    exit
}

# REPORT
set eco_figures [dict get $eco figures]
set out [open $env(REPORT) w]
puts $out "ECO revision against the base, sample clock (ps; offsets from each revision's mean)"
puts $out ""
puts $out "Touched standard cells"
set cells [open $env(CELLS)]
puts -nonewline $out [read $cells]
close $cells
foreach corner $corners {
    set label [dict get {slow SS fast FF} $corner]
    set base_corner [dict get $figures $corner]
    set eco_corner [dict get $eco_figures $corner]
    puts $out ""
    puts $out "$label corner"
    puts $out [format "%-34s %18s %18s" figure base eco]
    puts $out [format "%-34s %18.1f %18.1f" "mean register arrival" [dict get $base_corner mean] [dict get $eco_corner mean]]
    puts $out [format "%-34s %18.1f %18.1f" "skew over all sinks" [dict get $base_corner skew] [dict get $eco_corner skew]]
    foreach group {stream sample} label_text {"stream port registers" "sample input registers"} {
        puts $out [format "%-34s %18s %18s" "$label_text window" \
            [format "%+.1f .. %+.1f" {*}[dict get $base_corner $group]] [format "%+.1f .. %+.1f" {*}[dict get $eco_corner $group]]]
    }
    puts $out ""
    puts $out "Leaves that take relocated registers: registers and stream port registers on each, load,"
    puts $out "latency at its registers, largest clock slew at its sinks over both corners"
    puts $out [format "%-30s %-4s %5s %6s %8s %16s %7s" leaf rev regs stream load_fF latency slew]
    foreach leaf $leaves {
        foreach revision {base eco} values [list [dict get $base_corner leaves $leaf] [dict get $eco_corner leaves $leaf]] {
            lassign $values registers relocated load earliest latest slew
            puts $out [format "%-30s %-4s %5d %6d %8.2f %16s %7.1f" $leaf $revision $registers $relocated $load \
                [format "%.1f .. %.1f" $earliest $latest] $slew]
        }
    }
}
close $out
