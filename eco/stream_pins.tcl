source [file join [file dirname [info script]] .. flow settings.tcl]

# CORNERS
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
set tech [[ord::get_db] getTech]
set stage_dir $env(STAGE_DIR)
set micron [$block getDbUnitsPerMicron]

proc microns {dbu} {
    return [expr {double($dbu) / $::micron}]
}

# The base revision's extraction comes before the ECO revision's own
# constraints, so that the port budgets count from the mean arrival of the
# extracted tree, as at sign-off
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $env(STAGE_INPUT)].spef
}
set ::clock_tree_built 1
# The stream port's late budgets take 10 ps more here than at sign-off (the
# constraints file gives the reason). On the 131 tready paths of trial eco4
# sign-off's setup slack at the slow corner was at most 3.0 ps under this
# session's.
set ::stream_port_margin 10
read_sdc $env(FUNC_SDC)

set barred {}
foreach cell [get_lib_cells $repair_dont_use] {
    if {![string match $repair_dont_use_except [get_name $cell]]} {
        lappend barred $cell
    }
}
set_dont_use $barred

source $env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock M5-$signal_layer_top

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
stage_figures ECO-before

# The place and master of every cell, and the pin count of every net
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $states
}

proc net_sizes {} {
    set sizes [dict create]
    foreach net [[ord::get_db_block] getNets] {
        dict set sizes [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    }
    return $sizes
}

set before [cell_states]
set sizes_before [net_sizes]

# NORTH STRIP
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set band_left [expr {$core_right - $east_band_fraction * ($core_right - $core_left)}]
set strip_bottom [expr {$core_top - $north_strip_depth}]

# PORT REGISTERS
# The flops that drive the stream outputs and those that take tready,
# found as the clock tree stage finds them
set stream_inputs [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set registers [dict create]
foreach pin [get_fanin -to $stream_outputs -startpoints_only] {
    if {![$pin is_top_level_port]} {
        set inst [sta::sta_to_db_inst [$pin instance]]
        dict set registers [$inst getName] $inst
    }
}
foreach pin [get_fanout -from $stream_inputs -endpoints_only] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict set registers [$inst getName] $inst
}
puts "ECO [dict size $registers] stream port registers"

# The leaves that clock them. The clock reaches a leaf's registers when it
# reaches the leaf buffer's input, which the leaf's place on the trunk net
# sets, plus the buffer and wire delay, which grows with each register on
# the leaf. Both are measured on the base revision's extraction at each
# corner, against the mean arrival of the sample clock's registers there,
# and the delay is fitted over the leaves as a fixed part and a part for
# each register.
proc clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    error "eco: [$inst getName] has no clock input"
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc arrival {iterm corner} {
    set pin [sta_pin $iterm]
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "eco: no arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

set leaf_input [dict create]
dict for {name inst} $registers {
    set leaf [[clock_iterm $inst] getNet]
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    dict set leaf_input [$leaf getName] $input
                }
            }
        }
    }
}

set corners {slow fast}
set leaf_offset [dict create]
set leaf_delay [dict create]
foreach corner $corners {
    set mean [mean_clock_arrival sample_clk $corner]
    set points {}
    dict for {leaf input} $leaf_input {
        set input_arrival [arrival $input $corner]
        dict set leaf_offset $leaf $corner [expr {$input_arrival - $mean}]
        set sum 0.0
        set count 0
        foreach iterm [[$block findNet $leaf] getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
                set sum [expr {$sum + [arrival $iterm $corner]}]
                incr count
            }
        }
        lappend points $count [expr {$sum / $count - $input_arrival}]
    }
    set n [expr {[llength $points] / 2}]
    set sum_x 0.0
    set sum_y 0.0
    set sum_xx 0.0
    set sum_xy 0.0
    foreach {x y} $points {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set sum_xx [expr {$sum_xx + $x * $x}]
        set sum_xy [expr {$sum_xy + $x * $y}]
    }
    set spread [expr {$n * $sum_xx - $sum_x * $sum_x}]
    set per_register [expr {$spread > 0 ? ($n * $sum_xy - $sum_x * $sum_y) / $spread : 0.0}]
    # A leaf must never look free of cost per register, or one leaf takes them all
    set per_register [expr {max($per_register, 0.1)}]
    set fixed [expr {($sum_y - $per_register * $sum_x) / $n}]
    dict set leaf_delay $corner [list $fixed $per_register]
    puts [format "ECO %s corner: stream leaf inputs %+.1f to %+.1f ps against the mean, leaf delay %.1f ps plus %.2f ps a register" \
        $corner [tcl::mathfunc::min {*}[lmap leaf [dict keys $leaf_offset] {dict get $leaf_offset $leaf $corner}]] \
        [tcl::mathfunc::max {*}[lmap leaf [dict keys $leaf_offset] {dict get $leaf_offset $leaf $corner}]] $fixed $per_register]
}

# The latest of the corners, against the mean, of a leaf's registers when
# it clocks count of them
proc leaf_lateness {leaf count} {
    global corners leaf_offset leaf_delay
    set lateness -inf
    foreach corner $corners {
        lassign [dict get $leaf_delay $corner] fixed per_register
        set lateness [expr {max($lateness, [dict get $leaf_offset $leaf $corner] + $fixed + $per_register * $count)}]
    }
    return $lateness
}

# LOGIC OF THE PORT REGISTERS
# With them go the cells on the port nets, and every cell whose outputs
# reach only cells that go: the load-enable and select trees, the data
# multiplexers in front of each flop and the hold cells on its inputs. The
# skid buffer's entries stay where they are.
set moved [dict create]
dict for {name inst} $registers {
    dict set moved $name $inst
}
foreach port [concat $stream_outputs $stream_inputs] {
    set bterm [$block findBTerm [get_full_name $port]]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential]} {
            dict set moved [$inst getName] $inst
        }
    }
}

proc only_feeds {inst moved} {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach load [$net getITerms] {
            if {$load ne $iterm} {
                if {![dict exists $moved [[$load getInst] getName]]} {
                    return 0
                }
                incr loads
            }
        }
    }
    return [expr {$loads > 0}]
}

set grown 1
while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[dict exists $moved [$inst getName]] || [$master getType] ne "CORE" || [$master isSequential]} {
            continue
        }
        if {[only_feeds $inst $moved]} {
            dict set moved [$inst getName] $inst
            set grown 1
        }
    }
}
puts "ECO [dict size $moved] cells go north with the stream port"

# HOLD CELLS OF THE BASE
# The hold cells among the moving cells were sized for the base revision's
# wires, which the move replaces: on clean7 three of them (56 ps at the slow
# corner) stood between the tready logic and each data register's input, and
# one after the tready pin, all on the tready setup paths. They are taken
# out, and hold is repaired again on the new routes.
set base_hold {}
dict for {name inst} $moved {
    if {[regexp {^hold[0-9]+$} $name] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend base_hold $name
    }
}
if {[llength $base_hold] > 0} {
    remove_buffers {*}$base_hold
}
foreach name $base_hold {
    dict unset moved $name
}
puts "ECO [llength $base_hold] hold cells of the base taken out of the stream port's logic"

# PORT BUFFER
# In the base the hold cells after the tready pin stood between the port and
# its logic, so its ECO stage gave the port no buffer of its own (release1:
# sign-off's electrical check found the pin meeting logic). The port gets a
# buffer in front of all of its loads again, which repair may not take out
# or resize. It is a BUFx6f: on the deeper tree of run rel16 sign-off read
# -4.3 ps of setup on the tready paths behind a BUFx2, and on that layout
# the BUFx6f gave them 10.1 ps more at SS and 4.1 ps less hold at FF.
set tready_bterm [$block findBTerm m_axis_tready]
set port_logic 0
foreach iterm [[$tready_bterm getNet] getITerms] {
    set cell [lindex [get_lib_cells -quiet [[[$iterm getInst] getMaster] getName]] 0]
    if {$cell eq "" || ![$cell is_buffer]} {
        set port_logic 1
    }
}
if {$port_logic} {
    set port_buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets -of_objects [get_ports m_axis_tready]] \
        -buffer_name port_buffer_eco -net_name port_net_eco]
    set port_buffer [$block findInst [get_name $port_buffer]]
    dict set moved [$port_buffer getName] $port_buffer
    set_dont_touch [get_cells [$port_buffer getName]]
    puts "ECO buffer [$port_buffer getName] after input port m_axis_tready"
}

# STREAM PINS
# West to east: tready, tvalid, tlast, then the data from bit 0 up. The pins
# take the layer and size of the base revision's south pins, on every other
# track as there. The row of pins stands over the cells that feed the port
# logic from outside, mostly the skid buffer's entries, within the east band.
set pin_order {m_axis_tready m_axis_tvalid m_axis_tlast}
for {set bit 0} {$bit < 128} {incr bit} {
    lappend pin_order "m_axis_tdata\[$bit\]"
}
set pin_tracks 2

set pin_size {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq $pin_layer_vertical && [$box yMin] == 0} {
                set pin_size [list [microns [$box getDX]] [microns [$box getDY]]]
            }
        }
    }
}
if {$pin_size eq {}} {
    error "eco: no $pin_layer_vertical pin on the south edge to take the pin size from"
}

set sum_x 0.0
set count 0
dict for {name inst} $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && ![dict exists $moved [[$driver getInst] getName]]} {
                lassign [$driver getAvgXY] valid x y
                set sum_x [expr {$sum_x + $x}]
                incr count
            }
        }
    }
}
set feed_x [microns [expr {$sum_x / $count}]]

set tracks [[$block findTrackGrid [$tech findLayer $pin_layer_vertical]] getGridX]
set pitch [expr {$pin_tracks * ([lindex $tracks 1] - [lindex $tracks 0])}]
set span [microns [expr {([llength $pin_order] - 1) * $pitch}]]
set west [expr {min(max($feed_x - $span / 2.0, $band_left + 1.0), $core_right - 1.0 - $span)}]
foreach track $tracks {
    if {$track >= $west * $micron} {
        set first $track
        break
    }
}
set pin_y [expr {[microns [[$block getDieArea] yMax]] - [lindex $pin_size 1] / 2.0}]

set pin_x [dict create]
set table [open [file join $stage_dir stream_pins.txt] w]
puts $table [format "%-18s %-6s %10s %10s" pin layer x_um y_um]
set index 0
foreach name $pin_order {
    set x [microns [expr {$first + $index * $pitch}]]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $pin_y] -pin_size $pin_size
    dict set pin_x $name $x
    puts $table [format "%-18s %-6s %10.3f %10.3f" $name $pin_layer_vertical $x $pin_y]
    incr index
}
close $table
puts [format "ECO stream pins on %s from x = %.3f to %.3f um at y = %.3f um" $pin_layer_vertical \
    [dict get $pin_x [lindex $pin_order 0]] [dict get $pin_x [lindex $pin_order end]] $pin_y]

global_route -start_incremental

# PLACES
# The port cells are aimed at their pins, in the top rows. Every other cell
# is aimed at the mean of the moving cells that share a net with it, found
# by repeated averaging: the registers at the height of their clock leaves'
# buffers, which the base revision put in the corner of the strip, and
# their logic across the middle of the strip, so that the cells do not
# crowd one band of rows. The legalizer then finds free sites around these
# aims, inside the north strip of the east band, with every other cell
# locked.
set anchor [dict create]
foreach name $pin_order {
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {[dict exists $moved $inst_name] && ![dict exists $registers $inst_name]} {
            dict set anchor $inst_name [dict get $pin_x $name]
        }
    }
}

proc moved_neighbours {inst} {
    global moved
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set name [[$other getInst] getName]
            if {$other ne $iterm && [dict exists $moved $name]} {
                lappend found $name
            }
        }
    }
    return [lsort -unique $found]
}

set neighbours [dict create]
dict for {name inst} $moved {
    dict set neighbours $name [moved_neighbours $inst]
}

set place_x [dict create]
dict for {name inst} $moved {
    dict set place_x $name [expr {[dict exists $anchor $name] ? [dict get $anchor $name] : $feed_x}]
}
for {set round 0} {$round < 50} {incr round} {
    dict for {name inst} $moved {
        if {[dict exists $anchor $name] || [llength [dict get $neighbours $name]] == 0} {
            continue
        }
        set sum 0.0
        foreach other [dict get $neighbours $name] {
            set sum [expr {$sum + [dict get $place_x $other]}]
        }
        dict set place_x $name [expr {$sum / [llength [dict get $neighbours $name]]}]
    }
}

set leaf_y 0.0
foreach leaf [dict keys $leaf_input] {
    foreach iterm [[$block findNet $leaf] getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_y [expr {$leaf_y + [microns [lindex [$iterm getAvgXY] 2]]}]
        }
    }
}
set leaf_y [expr {max($strip_bottom, $leaf_y / [dict size $leaf_input])}]

set region [odb::dbRegion_create $block eco_north_strip]
odb::dbBox_create $region [expr {round($band_left * $micron)}] [expr {round($strip_bottom * $micron)}] \
    [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region eco_stream_port]

set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $moved [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
dict for {name inst} $moved {
    if {[dict exists $anchor $name]} {
        set y [expr {$core_top - $row_height}]
    } elseif {[dict exists $registers $name]} {
        set y $leaf_y
    } else {
        set y [expr {$strip_bottom + $north_strip_depth / 2.0}]
    }
    $inst setLocation [expr {round([dict get $place_x $name] * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus PLACED
    $group addInst $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
dict for {name inst} $moved {
    $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
check_placement

# CLOCK LEAVES
# The base revision gives the stream port's registers leaves of their own in
# the corner of the strip, with buffers sized for the wire that this move
# adds, and no clock buffer changes here. The registers are shared out over
# these leaves once every register is placed: each goes to the leaf whose
# registers would then be least late at the later corner, by the fit above.
# The base's own arrival at a leaf's registers cannot serve, because it
# counts the base's share of registers on that leaf again. Each leaf keeps
# one at least, so that no buffer is left without load. They are dealt out
# in x order, to the leaves in the order of their buffers, so that each
# leaf takes one compact group.
set shares [dict create]
foreach leaf [dict keys $leaf_input] {
    dict set shares $leaf 1
}
for {set count [dict size $shares]} {$count < [dict size $registers]} {incr count} {
    set best {}
    foreach leaf [dict keys $shares] {
        set lateness [leaf_lateness $leaf [expr {[dict get $shares $leaf] + 1}]]
        if {$best eq {} || $lateness < $best_lateness} {
            set best $leaf
            set best_lateness $lateness
        }
    }
    dict incr shares $best
}

proc driver_x {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [lindex [$iterm getAvgXY] 1]
        }
    }
    return 0
}

set leaf_order [lsort -command {apply {{a b} {
    expr {[driver_x [[ord::get_db_block] findNet $a]] - [driver_x [[ord::get_db_block] findNet $b]]}
}}} [dict keys $shares]]
set register_order [lsort -command {apply {{a b} {
    expr {[lindex [[[ord::get_db_block] findInst $a] getLocation] 0] - [lindex [[[ord::get_db_block] findInst $b] getLocation] 0]}
}}} [dict keys $registers]]
set index 0
foreach leaf $leaf_order {
    set net [$block findNet $leaf]
    for {set count 0} {$count < [dict get $shares $leaf]} {incr count} {
        set iterm [clock_iterm [dict get $registers [lindex $register_order $index]]]
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
        incr index
    }
    puts [format "ECO leaf %s: %d relocated registers, %+.1f ps against the mean by the fit" $leaf \
        [dict get $shares $leaf] [leaf_lateness $leaf [dict get $shares $leaf]]]
}

# No clock buffer or clock net may change from here on
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set_dont_touch [get_cells [[$iterm getInst] getName]]
        }
    }
}

# ROUTING
# The nets of every cell that was added, resized or moved since the last
# round, and every net that gained or lost pins, lose their wires and are
# routed again; the rest keep theirs. The router must leave no violation.
# The result is extracted beside the stage's result and read back at both
# corners; the last round's extraction is the stage's.
set drc_file [file join $stage_dir eco_drc.rpt]

proc route_in_detail {seed} {
    global drc_file signal_layer_bottom signal_layer_top
    file delete $drc_file
    detailed_route -output_drc $drc_file -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
        -or_seed $seed
    if {![file exists $drc_file]} {
        return 0
    }
    return [regexp -all -line {^\s*violation type} [read [open $drc_file]]]
}

proc route_changes {round cells sizes extra_nets} {
    global drc_file stage_dir
    set block [ord::get_db_block]
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        set size [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {[$net getSigType] ni {POWER GROUND} && (![dict exists $sizes $name] || [dict get $sizes $name] != $size)} {
            dict set touched $name $net
        }
    }
    foreach net $extra_nets {
        dict set touched [$net getName] $net
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO round $round: [dict size $touched] nets routed again"
    global_route -end_incremental

    # Where the router leaves violations, the nets named in them are routed
    # again from scratch, with another seed for its choices. A clock trunk
    # among them loses its wide rule, as in the route stage: the router left
    # the same notches in a wide M6 wire on every new start.
    set violations [route_in_detail 0]
    for {set retry 1} {$violations > 0 && $retry <= 2} {incr retry} {
        foreach name [regexp -all -inline {net:(\S+)} [read [open $drc_file]]] {
            set net [$block findNet $name]
            if {[string match net:* $name] || $net eq "NULL"} {
                continue
            }
            if {[$net getNonDefaultRule] ne "NULL"} {
                $net setNonDefaultRule NULL
                puts "ECO $name routed on the default rule"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        set violations [route_in_detail $retry]
    }
    puts "ECO round $round: router DRC violations $violations"
    if {$violations > 0} {
        error "eco: the router left $violations violations, see $drc_file"
    }

    set spef [file rootname $::env(STAGE_RESULT)].spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    stage_figures "ECO round $round"
}

route_changes 1 $before $sizes_before [lmap name $pin_order {[$block findBTerm $name] getNet}]

# REPAIR
# Rounds on each new extraction until nothing misses: slew and capacitance
# with scan enable free, since function mode's case analysis hides its
# nets; setup in function mode; hold with scan enable free, as in the route
# stage. No cone of logic is rebuilt, so the netlist keeps the base's logic
# up to sizes and buffers. Only new and resized cells are legalized. Setup
# repair keeps a small margin for the wires of the cells that it adds,
# which it can only estimate, and only sizes cells, swaps their threshold
# voltage and takes buffers out, in three passes at most: its later passes
# resized cells all over the block for a few picoseconds, once 3,372 of
# them. Hold repair runs with a margin just under zero, which keeps it from
# padding the ends that meet hold narrowly: it padded the shared tready net
# so, which cost the early tready registers their setup.
set setup_margin 5
set hold_margin -0.1
set setup_moves {unbuffer size vt_swap}
set repair_rounds 10

# The tready paths must fit between 591 ps of input delay and the hold
# check. The latest registers bind hold and the earliest setup, so hold is
# padded at each register's own data input rather than on the shared tready
# tree, where hold repair puts it. On the 131 tready paths of trial eco4
# sign-off's hold slack at the fast corner was at most 10.6 ps under this
# session's, so these inputs keep 14 ps, and a round may end up to 3 ps
# short of that. The scan inputs of the relocated registers must reach
# their margin in full. On the release run release2 sign-off's hold slack
# at the fast corner was up to 7.5 ps under this session's on those 131
# scan inputs (m_axis_tdata[71]: 10.1 ps here, 3.6 ps at sign-off, on a
# direct wire from m_axis_tdata[115] on a leaf that is earlier), so they
# keep 13 ps, for 5 ps at sign-off.
set tready_hold_margin 14
set tready_hold_shortfall 3
set scan_hold_margin 13
set tready_hold_cell HB1xp67_ASAP7_75t_L
set padded_inputs {}
dict for {name inst} $registers {
    lappend padded_inputs "$name/D" $tready_hold_margin $tready_hold_shortfall
    if {[$inst findITerm SI] ne "NULL"} {
        lappend padded_inputs "$name/SI" $scan_hold_margin 0
    }
}

proc pad_port_inputs {} {
    global padded_inputs tready_hold_cell
    set added 0
    unset_case_analysis [get_ports scan_en]
    foreach {name margin shortfall} $padded_inputs {
        for {set count 0} {$count < 3 && [get_property [get_pins $name] slack_min] < $margin} {incr count} {
            insert_buffer -buffer_cell $tready_hold_cell -load_pins [get_pins $name] \
                -buffer_name hold_tready -net_name hold_tready_net
            incr added
        }
    }
    set_case_analysis 0 [get_ports scan_en]
    puts "ECO $added hold cells at the relocated registers' data and scan inputs"
}

# Scan inputs across the block keep scan_hold_floor ps at FF. Sign-off read
# up to 7.7 ps less hold than the flow at scan inputs (settings, hold
# margins), and in trial trial8 it read -2.4 ps at total_drops[222]/SI,
# which the margin above had left at a few picoseconds. The floor is that
# figure plus 2. Other ends are out of the check for that pass.
set scan_hold_floor 10
set scan_hold_shortfall 3
set other_ends [concat [all_outputs] [get_pins -of_objects [all_registers -cells] \
    -filter "direction == input && is_clock == false && name != SI"]]

proc scan_hold_slack {} {
    global other_ends
    set_false_path -hold -to $other_ends
    set slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
    unset_path_exceptions -hold -to $other_ends
    return $slack
}

proc repair_scan_hold {} {
    global other_ends scan_hold_floor
    set_false_path -hold -to $other_ends
    repair_timing -hold -hold_margin $scan_hold_floor -hold_missed_only -skip_pin_swap
    unset_path_exceptions -hold -to $other_ends
}

proc misses {} {
    global padded_inputs scan_hold_floor scan_hold_shortfall
    set count 0
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
            incr count
        }
    }
    unset_case_analysis [get_ports scan_en]
    foreach {name margin shortfall} $padded_inputs {
        if {[get_property [get_pins $name] slack_min] < $margin - $shortfall} {
            incr count
        }
    }
    incr count [sta::max_slew_violation_count]
    incr count [sta::max_capacitance_violation_count]
    if {[scan_hold_slack] < $scan_hold_floor - $scan_hold_shortfall} {
        incr count
    }
    set_case_analysis 0 [get_ports scan_en]
    return $count
}

set round 1
while {[misses] > 0 && $round < $repair_rounds} {
    incr round
    set cells_now [cell_states]
    set sizes_now [net_sizes]
    global_route -start_incremental
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    pad_port_inputs
    repair_timing -setup -setup_margin $setup_margin -sequence [join $setup_moves ,] -skip_pin_swap -skip_last_gasp \
        -skip_buffering -skip_gate_cloning -max_passes 3
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
    repair_scan_hold
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $setup_margin -sequence [join $setup_moves ,] -skip_pin_swap -skip_last_gasp \
        -skip_buffering -skip_gate_cloning -max_passes 3

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_now $name] && [lindex [dict get $cells_now $name] 1] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    route_changes $round $cells_now $sizes_now {}
}

# RESULT
set base [file rootname $env(STAGE_RESULT)]
write_db $env(STAGE_RESULT)
write_def $base.def
write_verilog $base.v
stage_figures ECO
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > [file join $stage_dir eco_paths.txt]
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > [file join $stage_dir eco_hold_paths.txt]
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports scan_en]
puts "ECO [misses] kinds of timing, slew or capacitance miss left after $round rounds"

# TOUCHED CELLS
# Standard cells against the base revision, taps aside; fill comes later.
# A cell that was both resized and moved counts in both classes, as
# sign-off's frozen check counts it, so that touched is the sum that the
# goal takes. Distinct counts each cell once.
proc standard_cell {master} {
    return [expr {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"}]
}

set counts [dict create added 0 moved 0 resized 0 removed 0]
set distinct 0
set resized_and_moved {}
set base_cells 0
dict for {name state} $before {
    if {![standard_cell [[ord::get_db] findMaster [lindex $state 1]]]} {
        continue
    }
    incr base_cells
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        dict incr counts removed
        incr distinct
        continue
    }
    set resized [expr {[[$inst getMaster] getName] ne [lindex $state 1]}]
    set shifted [expr {[$inst getLocation] ne [lindex $state 0]}]
    if {$resized} {
        dict incr counts resized
    }
    if {$shifted} {
        dict incr counts moved
    }
    if {$resized && $shifted} {
        lappend resized_and_moved $name
    }
    if {$resized || $shifted} {
        incr distinct
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [standard_cell [$inst getMaster]]} {
        dict incr counts added
        incr distinct
    }
}
set touched [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * $touched / $base_cells}]

set report [open [file join $stage_dir eco_cells.txt] w]
puts $report [format "%-8s %7s" class cells]
dict for {class count} $counts {
    puts $report [format "%-8s %7d" $class $count]
}
puts $report [format "%-8s %7d" touched $touched]
puts $report [format "%-8s %7d" distinct $distinct]
puts $report [format "%-8s %7d" base $base_cells]
puts $report [format "%-8s %7.2f" percent $share]
puts $report "Resized and moved, counted in both classes:"
foreach name [lsort $resized_and_moved] {
    puts $report "    [string map {\\ {}} $name]"
}
close $report
puts [format "ECO touched %d of %d standard cells (%.2f%%), %d distinct: %s" $touched $base_cells $share $distinct $counts]
report_design_area

# FROZEN PLACEMENT
# The cells that this stage relocated or took out on purpose. The exceptions
# to sign-off's frozen check are drawn from them and from the standard cells
# that repair changed (eco/frozen_except.py).
set intended [open [file join $stage_dir frozen_intended.txt] w]
set relocated 0
foreach name [lsort [dict keys $moved]] {
    if {[dict exists $before $name]} {
        puts $intended "relocated $name"
        incr relocated
    }
}
foreach name [lsort $base_hold] {
    puts $intended "hold $name"
}
close $intended
puts "ECO $relocated relocated and [llength $base_hold] hold cells named for frozen placement"
