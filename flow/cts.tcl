source [file join [file dirname [info script]] settings.tcl]

# CORNERS
# Slow for setup, slow and fast for hold. The macros have a typical view
# only, so both corners read the same one (the SDC derates it by 10%).
if {[info exists env(FAST_STD_LIBS)]} {
    set fast_libs [concat $env(FAST_STD_LIBS) $env(FAST_DRIVER_LIB)]
} else {
    set fast_libs [string map {_SS_ _FF_} [concat $env(STD_LIBS) $env(DRIVER_LIB)]]
}
define_corners slow fast
foreach library [concat $env(STD_LIBS) $env(DRIVER_LIB) $env(MACRO_LIBS)] {
    read_liberty -corner slow $library
}
foreach library [concat $fast_libs $env(MACRO_LIBS)] {
    read_liberty -corner fast $library
}

read_db $env(STAGE_INPUT)
set block [ord::get_db_block]
set stage_dir $env(STAGE_DIR)

read_sdc $env(REPAIR_SDC)

set barred {}
foreach cell [get_lib_cells $repair_dont_use] {
    if {![string match $repair_dont_use_except [get_name $cell]]} {
        lappend barred $cell
    }
}
set_dont_use $barred
set_dont_use [get_lib_cells $tree_dont_use]

# WIRES
# Clock wires are estimated on M5, where the trunks run; the kit's clock
# value is nearly three times M5's resistance.
source $env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock M5-M7

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked
# well before the flops around them. Their clock pins are taken off the
# clock net here and hung on the register tree after.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_clock]} {
            continue
        }
        set iterm [$block findITerm [get_full_name $pin]]
        lappend macro_clock_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "CTS [llength $macro_clock_pins] macro clock pins taken off their nets"

# TREE
# One tree a clock. The skew bound keeps the builder from spending skew on
# data paths. No tree wire may run more than 50 um between two cells: the
# trunks below the packetizer's subband gates spanned up to 240 um from one
# root buffer, and once routed their registers stood up to 55 ps after the
# mean, where the placement estimate had them within 20 ps.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_L \
    -max_skew 50 -apply_ndr none -max_slew $tree_leaf_slew -distance_between_buffers 50

# LEAVES
# A leaf is a net of the tree that reaches register clock pins. Only nets
# behind buffers of the root count, so no macro lands behind a clock gate
# that it did not have before.
proc buffer_of {inst} {
    set master [$inst getMaster]
    return [expr {[string match BUF* [$master getName]] || [string match CKINV* [$master getName]] || [string match INV* [$master getName]]}]
}

proc inverting {inst} {
    return [string match *INV* [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Returns {net inversions} for every net of the tree under the given net
proc tree_nets {net inversions} {
    set found [list [list $net $inversions]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || ![buffer_of $inst]} {
            continue
        }
        set next [output_net $inst]
        if {$next ne "NULL"} {
            lappend found {*}[tree_nets $next [expr {$inversions + [inverting $inst]}]]
        }
    }
    return $found
}

proc register_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
            incr count
        }
    }
    return $count
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getAvgXY]
        }
    }
    foreach bterm [$net getBTerms] {
        return [lrange [$bterm getFirstPinLocation] 1 2]
    }
    return {0 0}
}

# A clock gate is sequential too, but reaches its registers some 200 ps
# later, so a net that drives only gates is no leaf for a macro.
proc flop_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
            incr count
        }
    }
    return $count
}

set leaves [dict create]
foreach entry $macro_clock_pins {
    set root [lindex $entry 1]
    if {[dict exists $leaves [$root getName]]} {
        continue
    }
    set found {}
    foreach item [tree_nets $root 0] {
        lassign $item net inversions
        if {$inversions % 2 == 0 && [flop_sinks $net] > 0} {
            lappend found [list $net {*}[lrange [driver_location $net] end-1 end]]
        }
    }
    dict set leaves [$root getName] $found
}

# Each macro gets a leaf buffer of its own beside its clock pin, a copy of
# the leaf buffer nearest to the pin. Hanging the macro on that leaf
# instead would load a small buffer with a long wire.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set micron [$block getDbUnitsPerMicron]
set pins_by_inst [dict create]
foreach entry $macro_clock_pins {
    lassign $entry iterm root
    dict lappend pins_by_inst [[$iterm getInst] getName] $entry
}
set macro_leaves {}
dict for {inst_name entries} $pins_by_inst {
    lassign [lindex $entries 0] iterm root
    lassign [$iterm getAvgXY] valid x y
    set nearest NULL
    set nearest_distance inf
    foreach leaf [dict get $leaves [$root getName]] {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }

    # The nets above that leaf, nearest first, may drive the new buffer.
    # The clock port's own net is never one: a buffer hung there with its
    # long wire loaded the port's driver and made the whole tree 200 ps
    # later, while the macro seemed to meet the mean taken before.
    set candidates {}
    if {$nearest ne "NULL"} {
        set net $nearest
        while {[llength $candidates] < 6} {
            set driver [driver_of $net]
            if {$driver eq "NULL" || ![buffer_of $driver] || [inverting $driver]} {
                break
            }
            set net [input_net $driver]
            if {[driver_of $net] eq "NULL"} {
                break
            }
            lappend candidates $net
        }
    }
    if {$candidates eq {}} {
        set candidates [list $root]
    }

    set load_pins {}
    foreach entry $entries {
        set pin_iterm [lindex $entry 0]
        $pin_iterm connect [lindex $candidates 0]
        lappend load_pins $inst_name/[[$pin_iterm getMTerm] getName]
    }
    # Each macro gets two buffers: a leaf buffer in the pin channel, just
    # outside the halo, and a drive buffer of the largest tree size beside
    # the driver of the net above (see tune_drive), which drives the long
    # wire between them as a trunk. A leaf buffer alone, hung from the net
    # above, loaded that net with the wire: where the nearest ungated leaf
    # was far, as for the history banks among the engine's gated registers,
    # it left the macro up to 60 ps after the mean and every register below
    # those nets later too. A drive buffer alone put the wire on the leaf,
    # and the macro clock pins saw up to 170 ps of slew.
    set box [[$iterm getInst] getBBox]
    set outside [expr {($macro_halo + 0.5) * $micron}]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $outside}]
    } else {
        set x [expr {[$box xMax] + $outside}]
    }
    insert_buffer -buffer_cell $macro_leaf_cell -net [[lindex $candidates 0] getName] -load_pins [get_pins $load_pins] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name clkbuf_macro -net_name clknet_macro
    set leaf_buffer [driver_of [$iterm getNet]]
    lassign [lrange [driver_location [lindex $candidates 0]] end-1 end] drive_x drive_y
    insert_buffer -buffer_cell $macro_drive_cell -net [[lindex $candidates 0] getName] \
        -load_pins [get_pins [$leaf_buffer getName]/A] \
        -location [list [expr {double($drive_x) / $micron}] [expr {double($drive_y) / $micron}]] \
        -buffer_name clkbuf_macro_drive -net_name clknet_macro_drive
    set drive_buffer [driver_of [input_net $leaf_buffer]]
    lappend macro_leaves [list [lindex $load_pins 0] $drive_buffer $candidates $root]
    puts [format "CTS %s: leaf %s and drive %s, nearest register leaf %.1f um away" $inst_name $macro_leaf_cell \
        $macro_drive_cell [expr {$nearest_distance / double($micron)}]]
}

# MACRO LEAF TIMING
# The wire to a macro's pin channel makes its leaf late. Each leaf buffer
# is driven from the net above the nearest register leaf whose arrival at
# the macro comes closest to macro_leaf_target against the registers' mean
# at the slow corner, never earlier than macro_leaf_floor.
proc arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Every 64th register of the clock stands for all in the mean, which is
# taken again after each trial connection: a leaf buffer hung on a net
# near the root loads it and delays the whole tree, not only the macro.
proc mean_pins {clock corner} {
    set pins {}
    set index 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} {
            continue
        }
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {!$gate && [incr index] % 64 == 0 && [arrival $pin $corner] ne ""} {
            lappend pins $pin
        }
    }
    return $pins
}

proc register_mean {pins corner} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [arrival $pin $corner]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Connects the input of a leaf buffer to the candidate net that brings the
# probe pin's arrival closest to the target against the mean, never more
# than 15 ps before it, so that routed wires leave no macro more than the
# plan's 20 ps early; returns the level, the offset and the mean.
proc move_beside_driver {buffer net} {
    lassign [lrange [driver_location $net] end-1 end] x y
    $buffer setLocation $x $y
}

# A macro's drive buffer stands beside the driver of each candidate net, so
# that the net above gains one pin and no wire.
# Where sizes are given, smallest first, each is tried on each candidate
# net too. A net whose every size brings the probe more than floor ps before
# the mean ends the search, since the nets above it come earlier still.
proc tune_drive {buffer probe candidates mean_pins target {beside 0} {sizes {}} {floor -15.0}} {
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        }
    }
    if {$sizes eq {}} {
        set sizes [list [[$buffer getMaster] getName]]
    }
    set best {}
    set best_offset inf
    set latest {}
    set latest_offset -inf
    set level 0
    foreach net $candidates {
        $input disconnect
        $input connect $net
        if {$beside} {
            move_beside_driver $buffer $net
        }
        set too_early 1
        foreach size $sizes {
            $buffer swapMaster [[ord::get_db] findMaster $size]
            estimate_parasitics -placement
            set mean [register_mean $mean_pins slow]
            set offset [expr {[arrival $probe slow] - $mean}]
            if {$offset >= $floor} {
                set too_early 0
            }
            if {$offset >= $floor && abs($offset - $target) < abs($best_offset - $target)} {
                set best [list $net $level $mean $size]
                set best_offset $offset
            }
            if {$offset > $latest_offset} {
                set latest [list $net $level $mean $size]
                set latest_offset $offset
            }
        }
        incr level
        if {$too_early} {
            break
        }
    }
    # Every candidate too early: take the latest of them
    if {$best eq {}} {
        set best $latest
        set best_offset $latest_offset
    }
    $input disconnect
    $input connect [lindex $best 0]
    if {$beside} {
        move_beside_driver $buffer [lindex $best 0]
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 3]]
    return [list [lindex $best 1] $best_offset [lindex $best 2] [lindex $best 3]]
}

estimate_parasitics -placement
set means [dict create]
foreach leaf $macro_leaves {
    lassign $leaf pin_name buffer candidates root
    if {![dict exists $means [$root getName]]} {
        foreach candidate [all_clocks] {
            foreach source [get_property $candidate sources] {
                if {[get_full_name $source] eq [$root getName]} {
                    set clock $candidate
                }
            }
        }
        dict set means [$root getName] [mean_pins $clock slow]
    }
    set pins [dict get $means [$root getName]]
    lassign [tune_drive $buffer [get_pins $pin_name] $candidates $pins $macro_leaf_target 1 $tree_buffers \
        $macro_leaf_floor] level offset mean size
    puts [format "CTS %s driven %d levels above its register leaf by a %s, %+.1f ps against the mean of %.1f ps" \
        $pin_name [expr {$level + 1}] $size $offset $mean]
}

# PORT REGISTERS
# The registers right at the sample input and the stream interface must
# be clocked within 25 ps of the domain's mean. The sample port registers
# of each leaf get a leaf buffer of their own at their centre, whose drive,
# from the leaf's net or one above it, and size bring them closest to
# port_leaf_target: routed wires made these leaves up to 15 ps later
# against the mean than the estimates (trial base3).
proc ancestors {net count} {
    set found [list $net]
    while {[llength $found] < $count} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![buffer_of $driver] || [inverting $driver]} {
            break
        }
        set net [input_net $driver]
        if {[driver_of $net] eq "NULL"} {
            break
        }
        lappend found $net
    }
    return $found
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc register_clock_iterm {register} {
    set clock_pin [lindex [get_pins -of_objects $register -filter "is_register_clock == 1"] 0]
    return [[ord::get_db_block] findITerm [get_full_name $clock_pin]]
}

set sample_registers [dict create]
foreach pin [get_fanout -from [get_ports smp_*] -endpoints_only] {
    dict set sample_registers [get_full_name [$pin instance]] [register_clock_iterm [$pin instance]]
}
set groups [dict create]
dict for {name iterm} $sample_registers {
    dict lappend groups [[$iterm getNet] getName] $iterm
}

set sample_pins [dict get $means sample_clk]
set regrouped 0
estimate_parasitics -placement
set sample_mean [register_mean $sample_pins slow]
puts [format "CTS sample_clk mean %.1f ps after the macro leaves" $sample_mean]
dict for {leaf_name iterms} $groups {
    set total 0.0
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        set total [expr {$total + [arrival [sta_pin $iterm] slow]}]
        lassign [$iterm getAvgXY] valid x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $iterms]
    set offset [expr {$total / $count - $sample_mean}]
    set leaf [$block findNet $leaf_name]
    set master [[[driver_of $leaf] getMaster] getName]
    set candidates [ancestors $leaf 6]
    set pins [lmap iterm $iterms {sta_pin $iterm}]
    insert_buffer -buffer_cell $master -net $leaf_name -load_pins $pins \
        -location [list [expr {double($sum_x) / $count / $micron}] [expr {double($sum_y) / $count / $micron}]] \
        -buffer_name clkbuf_port -net_name clknet_port
    set buffer [driver_of [[lindex $iterms 0] getNet]]
    lassign [tune_drive $buffer [lindex $pins 0] $candidates $sample_pins $port_leaf_target 0 $tree_buffers \
        $port_leaf_floor] level tuned sample_mean size
    incr regrouped $count
    puts [format "CTS %d port registers of %s from %+.1f to %+.1f ps against the mean, %s driven %d levels above" \
        $count $leaf_name $offset $tuned $size $level]
}
puts "CTS $regrouped sample port registers on leaves of their own"

# STREAM PORT LEAVES
# The stream port's registers get leaves of their own in the strip, which
# the ECO revision keeps when it moves them and their pins to the north
# edge. The registers are split by place into groups of about
# port_leaf_registers, each on a buffer of the largest tree size at its
# centre, so that the wire and the pins that the ECO adds to a leaf still
# meet the clock slew limit. Each is driven from the net above its old leaf
# that brings it nearest port_leaf_target, early enough that the lateness
# that the ECO's longer leaves add keeps both revisions in the port window.
set stream_registers [dict create]
foreach pin [get_fanout -from [get_ports m_axis_tready] -endpoints_only] {
    dict set stream_registers [get_full_name [$pin instance]] [register_clock_iterm [$pin instance]]
}
foreach pin [get_fanin -to [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}] -startpoints_only] {
    if {![$pin is_top_level_port]} {
        dict set stream_registers [get_full_name [$pin instance]] [register_clock_iterm [$pin instance]]
    }
}

# Groups by k-means on the registers' places, seeded in x order
set stream_iterms [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
}}} [dict values $stream_registers]]
set group_count [expr {int(ceil(double([llength $stream_iterms]) / $port_leaf_registers))}]
set centres {}
for {set index 0} {$index < $group_count} {incr index} {
    set iterm [lindex $stream_iterms [expr {int(($index + 0.5) * [llength $stream_iterms] / $group_count)}]]
    lappend centres [lrange [$iterm getAvgXY] 1 2]
}
for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $group_count {}]
    foreach iterm $stream_iterms {
        lassign [$iterm getAvgXY] valid x y
        set best 0
        set best_distance inf
        for {set index 0} {$index < $group_count} {incr index} {
            lassign [lindex $centres $index] centre_x centre_y
            set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        lset members $best [concat [lindex $members $best] [list $iterm]]
    }
    set centres {}
    foreach group $members {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $group {
            lassign [$iterm getAvgXY] valid x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [expr {max(1, [llength $group])}]
        lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
}

# The buffer may also be one or two sizes under port_leaf_cell, which fills
# in the steps of some 40 ps between one tree level and the next; BUFx8
# still meets the slew target with the ECO's load (specification,
# Clocking).
set stream_leaf_sizes [lrange $tree_buffers [lsearch $tree_buffers $port_leaf_cell]-2 end]
set stream_leaves 0
estimate_parasitics -placement
foreach group $members centre $centres {
    if {[llength $group] == 0} {
        continue
    }
    set leaf [[lindex $group 0] getNet]
    set candidates [ancestors $leaf 6]
    set pins [lmap iterm $group {sta_pin $iterm}]
    set offset [expr {[arrival [lindex $pins 0] slow] - $sample_mean}]
    foreach iterm [lrange $group 1 end] {
        if {[$iterm getNet] ne $leaf} {
            $iterm disconnect
            $iterm connect $leaf
        }
    }
    insert_buffer -buffer_cell $port_leaf_cell -net [$leaf getName] -load_pins $pins \
        -location [lmap value $centre {expr {$value / $micron}}] \
        -buffer_name clkbuf_stream -net_name clknet_stream
    set buffer [driver_of [[lindex $group 0] getNet]]
    lassign [tune_drive $buffer [lindex $pins 0] $candidates $sample_pins $port_leaf_target 0 $stream_leaf_sizes \
        $port_leaf_floor] level tuned sample_mean size
    incr stream_leaves
    puts [format "CTS stream leaf of %d registers at %.1f %.1f um from %+.1f to %+.1f ps against the mean, %s driven %d levels above" \
        [llength $group] {*}[lmap value $centre {expr {$value / $micron}}] $offset $tuned $size $level]
}
puts "CTS [dict size $stream_registers] stream port registers on $stream_leaves leaves of their own"

# Leaves of the builder that held only stream port registers are now empty
set emptied {}
foreach leaf [dict get $leaves sample_clk] {
    set net [lindex $leaf 0]
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set buffer [driver_of $net]
        set above [input_net $buffer]
        lappend emptied $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $above
    }
}
dict set leaves sample_clk [lmap leaf [dict get $leaves sample_clk] {
    if {[lindex $leaf 0] in $emptied} continue
    set leaf
}]

# LATE LEAVES
# The builder leaves some register leaves one buffer deeper than the
# rest, up to 45 ps after the mean, and routing stretches that by a
# third. A leaf more than 20 ps late is driven from the net above its
# own, or higher, whichever brings it nearest the mean.
set retimed 0
estimate_parasitics -placement
set sample_mean [register_mean $sample_pins slow]
foreach leaf [dict get $leaves sample_clk] {
    set net [lindex $leaf 0]
    set probe {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
            set probe [sta_pin $iterm]
            break
        }
    }
    if {$probe eq {}} {
        continue
    }
    set offset [expr {[arrival $probe slow] - $sample_mean}]
    if {$offset <= 20.0} {
        continue
    }
    set buffer [driver_of $net]
    set candidates [ancestors [input_net $buffer] 3]
    lassign [tune_drive $buffer $probe $candidates $sample_pins 0.0] level tuned sample_mean
    incr retimed
    puts [format "CTS %s from %+.1f to %+.1f ps against the mean, driven %d levels higher" \
        [$net getName] $offset $tuned $level]
}
puts "CTS $retimed late register leaves driven from higher up"

# TRUNKS
# Nets of the tree that reach no register run on M5 to M7 on a wide rule;
# the leaves keep the default rule so that they reach the pins. The kit's
# width tables allow no width between the minimum and five times it, and
# the router tapers any other to the minimum, so the trunks take the first
# wide width (0.12 um on M5, 0.16 um on M6 and M7) with the 0.072 um
# spacing that the kit asks for it: more than double both. The trees
# below the clock gates have trunks of their own, which take the same rule.
create_ndr -name clock_trunk -width {M5 0.12 M6:M7 0.16} -spacing {M5:M7 0.072}
set roots {}
foreach clock [get_clocks *] {
    foreach source [get_property $clock sources] {
        lappend roots [[$block findBTerm [get_full_name $source]] getNet]
    }
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [output_net $inst]
        if {$net ne "NULL"} {
            lappend roots $net
        }
    }
}
set trunks 0
foreach root $roots {
    foreach item [tree_nets $root 0] {
        set net [lindex $item 0]
        if {[register_sinks $net] == 0 && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunks
        }
    }
}
puts "CTS $trunks trunk nets on the wide rule, [llength $roots] roots"

# PORT BUDGETS
# The budgets count from the mean clock arrival, which only the built tree
# gives, so the constraints are read again. The scan ports' delays are
# added to, not replaced, by a second reading, so every port delay is
# cleared first; else the ideal-clock delays of the first reading stay and
# fail hold at every scan enable pin.
set ::clock_tree_built 1
foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
}
read_sdc $env(REPAIR_SDC)
estimate_parasitics -placement
report_clock_skew -scenes slow > [file join $stage_dir cts_skew_before_repair.txt]

# SCAN ORDER
# The chains are taken again by clock leaf before hold repair
source [file join [file dirname [info script]] scan_restitch.tcl]
estimate_parasitics -placement

# REPAIR
# Setup is repaired in functional mode, with scan enable held low: scan
# enable fans out to every flop and only needs the 10 ns shift period.
# Hold is repaired with scan enable free, so that the shift paths get
# their hold cells too. Every fakeram input needs 50 ps of hold at each
# corner, which its Liberty states.
repair_design
repair_timing -setup -setup_margin 10
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin_cts
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
estimate_parasitics -placement

# REPORT
proc stage_figures {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
        set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
        set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
        puts [format "%s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $corner \
            [expr {min($setup, 0.0)}] $tns $hold]
    }
}
stage_figures CTS
foreach corner {slow fast} {
    report_clock_skew -scenes $corner
    report_clock_latency -scenes $corner
}
report_clock_skew -scenes slow > [file join $stage_dir cts_skew.txt]
report_clock_skew -scenes fast >> [file join $stage_dir cts_skew.txt]
report_clock_latency >> [file join $stage_dir cts_skew.txt]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > [file join $stage_dir cts_paths.txt]
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > [file join $stage_dir cts_hold_paths.txt]
report_cts -out_file [file join $stage_dir cts_tree.txt]
report_design_area

write_db $env(STAGE_RESULT)
