# ECO ON THE ROUTED DATABASE
# The last electrical misses of the routed block are mended here, on the
# route stage's database, so that placement, tree and routing stay as they
# are:
# - every input port whose net reaches a logic input gets a buffer between
#   the port and all of its loads, and every output port driven by logic
#   gets one before it, so that each port meets one buffer;
# - slew, capacitance and fanout are repaired with scan_en free, because in
#   function mode its case analysis hides the scan enable nets from repair,
#   while their slew is still judged.
# Unchanged cells are locked while the new and resized ones are legalized,
# and only the nets of cells that were added, resized or moved are routed
# again. Repair then runs in rounds on each new extraction until no slew,
# capacitance or hold miss is left and every clock pin meets its bound.
source [file join [file dirname [info script]] settings.tcl]
source $env(PNR_HOOKS)

# CORNERS
if {[info exists env(FAST_STD_LIBS)]} {
    set fast_libs [concat $env(FAST_STD_LIBS) $env(FAST_DRIVER_LIB)]
} else {
    set fast_libs [string map {_SS_ _FF_} [concat $env(STD_LIBS) $env(DRIVER_LIB)]]
}
# Clock pin slew is judged at the typical corner, where its limit is set
set typical_libs [string map {_SS_ _TT_} [concat $env(STD_LIBS) $env(DRIVER_LIB)]]
define_corners slow fast typical
foreach library [concat $env(STD_LIBS) $env(DRIVER_LIB) $env(MACRO_LIBS)] {
    read_liberty -corner slow $library
}
foreach library [concat $fast_libs $env(MACRO_LIBS)] {
    read_liberty -corner fast $library
}
foreach library [concat $typical_libs $env(MACRO_LIBS)] {
    read_liberty -corner typical $library
}

read_db $env(STAGE_INPUT)
set block [ord::get_db_block]
set stage_dir $env(STAGE_DIR)
set input_base [file rootname $env(STAGE_INPUT)]

set ::clock_tree_built 1
read_sdc $env(REPAIR_SDC)

set barred {}
foreach cell [get_lib_cells $repair_dont_use] {
    if {![string match $repair_dont_use_except [get_name $cell]]} {
        lappend barred $cell
    }
}
set_dont_use $barred
set_dont_use [get_lib_cells $tree_dont_use]

source $env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock M5-$signal_layer_top

# The route stage's extraction
foreach corner {slow fast typical} {
    read_spef -corner $corner $input_base.spef
}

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

# The placement and masters of every cell before the changes
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

proc is_buffer_master {master} {
    set cells [get_lib_cells -quiet [$master getName]]
    if {[llength $cells] == 0} {
        return 0
    }
    set cell [lindex $cells 0]
    return [expr {[$cell is_buffer] || [$cell is_inverter]}]
}

global_route -start_incremental

# PORT BUFFERS
# An output port driven by logic gets its buffer here too, since hold repair
# no longer leaves one there by chance (scan_out[10]). Ports driven by tie
# cells stay as they are.
set port_buffer_cell BUFx2_ASAP7_75t_L
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set direction [$bterm getIoType]
    if {$net eq "NULL" || $direction ni {INPUT OUTPUT} || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    # An input port must meet buffers alone, an output port a buffer as driver
    set logic 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match TIE* [$master getName]]} {
            set logic 0
            break
        }
        if {($direction eq "INPUT" || [$iterm isOutputSignal]) && ![is_buffer_master $master]} {
            set logic 1
        }
    }
    if {!$logic} {
        continue
    }
    set port [get_ports [$bterm getName]]
    if {$direction eq "INPUT"} {
        set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects $port] \
            -buffer_name port_buffer -net_name port_net]
        puts "ECO buffer [get_name $buffer] after input port [$bterm getName]"
    } else {
        set buffer [insert_buffer -buffer_cell $port_buffer_cell -load_pins $port \
            -buffer_name port_buffer -net_name port_net]
        puts "ECO buffer [get_name $buffer] before output port [$bterm getName]"
    }
    incr port_buffers
}
puts "ECO $port_buffers ports buffered"

# REPAIR ON EXTRACTED WIRES
# Each class of end keeps its own hold margin. A class is repaired with the
# other classes out of the hold check, for that pass only, and paths from the
# input ports get a last pass of their own. Setup is repaired in functional
# mode to a margin of its own: on a setup path the flow's timer takes the
# capture clock late, as the launch, where sign-off takes it early, so on
# port paths, whose reference register shares only the clock root with the
# capture register, sign-off read up to 23.5 ps less slack than the flow.
# Hold is repaired again after that, and slew and capacitance last, with
# scan_en free so that its nets are repaired too.
proc hold_classes {} {
    global hold_margin_eco_data hold_margin_eco_scan hold_margin_eco_stream hold_margin_eco_macro
    set scan_inputs {}
    set stream_inputs {}
    set data_inputs [all_outputs]
    # The macros count among the registers
    set registers [get_cells -filter "ref_name !~ fake*" [all_registers -cells]]
    foreach pin [get_pins -of_objects $registers -filter "direction == input && is_clock == false"] {
        if {[string match u_packetizer.u_stream_port.* [get_full_name $pin]]} {
            lappend stream_inputs $pin
        } elseif {[get_property $pin name] eq "SI"} {
            lappend scan_inputs $pin
        } else {
            lappend data_inputs $pin
        }
    }
    set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] \
        -filter "direction == input && is_clock == false"]
    return [list $hold_margin_eco_scan $scan_inputs $hold_margin_eco_stream $stream_inputs \
        $hold_margin_eco_data $data_inputs $hold_margin_eco_macro $macro_inputs]
}

proc repair_hold {} {
    global hold_margin_eco_port
    unset_case_analysis [get_ports scan_en]
    set classes [hold_classes]
    set count [expr {[llength $classes] / 2}]
    for {set index 0} {$index < $count} {incr index} {
        set margin [lindex $classes [expr {2 * $index}]]
        set excluded {}
        for {set other 0} {$other < $count} {incr other} {
            if {$other != $index} {
                lappend excluded [lindex $classes [expr {2 * $other + 1}]]
            }
        }
        foreach pins $excluded {
            set_false_path -hold -to $pins
        }
        puts "ECO hold margin $margin ps, [llength [lindex $classes [expr {2 * $index + 1}]]] ends"
        repair_hold_misses $margin
        foreach pins $excluded {
            unset_path_exceptions -hold -to $pins
        }
    }
    set registers [all_registers -cells]
    set_false_path -hold -from $registers
    puts "ECO hold margin $hold_margin_eco_port ps, paths from input ports"
    repair_hold_misses $hold_margin_eco_port
    unset_path_exceptions -hold -from $registers
    set_case_analysis 0 [get_ports scan_en]
}
repair_hold
repair_timing -setup -setup_margin $setup_margin_eco
repair_hold
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# LEGALIZATION AND ROUTING
# Only new and resized cells may move. The nets of every cell that was
# added, resized or moved are routed again; the rest keep their wires.
# Where the router leaves violations, the nets named in them are routed
# again from scratch, with another seed for its choices. The result is
# extracted and read back at every corner.
set drc_file [file join $stage_dir eco_drc.rpt]
set spef_file [file rootname $env(STAGE_RESULT)].spef

proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $states
}

proc legalize_changes {states} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $states $name] && [lindex [dict get $states $name] 1] eq [[$inst getMaster] getName]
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
}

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

proc route_changes {label states} {
    global drc_file spef_file
    set block [ord::get_db_block]
    set added 0
    set changed 0
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $states $name]} {
            incr added
        } elseif {[dict get $states $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            incr changed
        } else {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    set removed 0
    dict for {name value} $states {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "$label $added cells added, $changed resized or moved, $removed removed, [dict size $touched] nets routed again"
    global_route -end_incremental

    set violations [route_in_detail 0]
    for {set retry 1} {$violations > 0 && $retry <= 2} {incr retry} {
        foreach name [regexp -all -inline {net:(\S+)} [read [open $drc_file]]] {
            set net [$block findNet $name]
            if {![string match net:* $name] && $net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        set violations [route_in_detail $retry]
    }
    puts "$label router DRC violations $violations"
    if {$violations > 0} {
        error "eco: the router left $violations violations, see $drc_file"
    }

    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef_file
    foreach corner {slow fast typical} {
        read_spef -corner $corner $spef_file
    }
    stage_figures $label
}

legalize_changes $before
route_changes ECO $before

# REPAIR ROUNDS ON THE EXTRACTION
# The repair above buffers on estimated wires, and a buffer that lands far
# from its loads can still break a slew limit once routed (run rel14: a scan
# input at 364 ps against 320). The stage therefore repairs again on each
# new extraction until nothing misses, with scan_en free.
#
# Clock pins are held at the typical corner to clock_pin_slew ps, under
# sign-off's 60 ps there, since the tree builder aims its leaves at the slow
# corner, where the ratio to typical slew ranges from 1.13 to 1.54. In run
# rel14 the flow read 64.0 ps at the one clock pin over sign-off's limit
# (60.6 ps there), at the far end of a BUFx4 leaf. A leaf that drives a pin
# over the bound is made one size larger, which also makes it earlier, so
# hold is repaired after it.
set clock_pin_slew 55.0
set clock_buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
set repair_rounds 4

proc typical_slew {pin} {
    sta::redirect_string_begin
    report_slews -scenes typical -digits 2 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
        error "eco: unread slew report for [get_full_name $pin]: $text"
    }
    return [expr {max($rise_max, $fall_max)}]
}

# The drivers of clock pins over the bound, with their worst pin. The
# slowest corner's slew bounds the typical one, so only pins over the bound
# there are read at the typical corner.
proc slow_clock_leaves {} {
    global clock_pin_slew
    set leaves [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $clock_pin_slew} {
            continue
        }
        set slew [typical_slew $pin]
        if {$slew <= $clock_pin_slew} {
            continue
        }
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        set name [get_full_name $driver]
        if {![dict exists $leaves $name] || [lindex [dict get $leaves $name] 1] < $slew} {
            dict set leaves $name [list [get_full_name $pin] $slew]
        }
    }
    return $leaves
}

proc upsize_clock_leaves {leaves} {
    global clock_buffer_sizes
    set block [ord::get_db_block]
    set left 0
    dict for {name worst} $leaves {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set larger {}
        if {[regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_S?L)$} $master -> size flavour]} {
            set drive [string trim [string range $size 4 end] f]
            foreach candidate $clock_buffer_sizes {
                if {[string trim [string range $candidate 4 end] f] > $drive} {
                    set larger ${candidate}_$flavour
                    break
                }
            }
        }
        if {$larger eq ""} {
            puts "ECO clock pin [lindex $worst 0] at [lindex $worst 1] ps: its driver $name ($master) is left as it is"
            incr left
            continue
        }
        set keep [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell [get_cells $name] $larger
        $inst setDoNotTouch $keep
        puts "ECO clock pin [lindex $worst 0] at [lindex $worst 1] ps: $name from $master to $larger"
    }
    return $left
}

proc round_misses {} {
    set count 0
    foreach corner {slow fast} {
        if {[sta::worst_slack_scene [sta::find_scene $corner] min] < 0} {
            incr count
        }
    }
    unset_case_analysis [get_ports scan_en]
    incr count [sta::max_slew_violation_count]
    incr count [sta::max_capacitance_violation_count]
    set_case_analysis 0 [get_ports scan_en]
    incr count [dict size [slow_clock_leaves]]
    return $count
}

set round 0
while {[round_misses] > 0 && $round < $repair_rounds} {
    incr round
    set states [cell_states]
    global_route -start_incremental
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    upsize_clock_leaves [slow_clock_leaves]
    repair_hold
    legalize_changes $states
    route_changes "ECO round $round" $states
}

# RESULT
set base [file rootname $env(STAGE_RESULT)]
write_db $env(STAGE_RESULT)
write_def $base.def
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > [file join $stage_dir eco_paths.txt]
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > [file join $stage_dir eco_hold_paths.txt]
report_check_types -max_slew -max_capacitance -violators
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports scan_en]
dict for {name worst} [slow_clock_leaves] {
    puts "ECO clock pin [lindex $worst 0] at [lindex $worst 1] ps at the typical corner, over $clock_pin_slew ps"
}
puts "ECO [round_misses] kinds of slew, capacitance or hold miss left after $round rounds"
report_design_area
