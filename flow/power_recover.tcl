source [file join [file dirname [info script]] settings.tcl]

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

# The extraction of the stage before
foreach corner {slow fast} {
    read_spef -corner $corner $input_base.spef
}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

proc stage_figures {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
    set counts [dict create L 0 SL 0]
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {[regexp {_ASAP7_75t_(S?L)$} $master -> flavour] && ![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
            dict incr counts $flavour
        }
    }
    puts [format "%s cells LVT %d, SLVT %d (%.2f%% of these)" $stage [dict get $counts L] [dict get $counts SL] \
        [expr {100.0 * [dict get $counts SL] / ([dict get $counts L] + [dict get $counts SL])}]]
}
stage_figures POWER-before

# CELLS KEPT AS THEY ARE
# Clock tree cells (every cell that drives a clock net), clock gates, hold
# cells and the stream port's registers are set dont_touch for the stage,
# which keeps repair away from them too. Cells that are already dont_touch
# stay so.
set stream_registers {}
foreach pin [get_fanout -from [get_ports m_axis_tready] -endpoints_only] {
    lappend stream_registers [get_full_name [$pin instance]]
}
foreach pin [get_fanin -to [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}] -startpoints_only] {
    if {![$pin is_top_level_port]} {
        lappend stream_registers [get_full_name [$pin instance]]
    }
}
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
        continue
    }
    set keep [expr {[string match hold* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]}]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set keep 1
        }
    }
    if {$keep} {
        lappend kept $inst
    }
}
foreach name [lsort -unique $stream_registers] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
        lappend kept $inst
    }
}
foreach inst $kept {
    $inst setDoNotTouch 1
}
puts "POWER [llength $kept] cells kept as they are ([llength [lsort -unique $stream_registers]] stream port registers)"

# The placement and masters of every cell before the changes
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Every changed cell: master before its last step, power that step saves in
# W, step, instance, round, and the entry of the step before, if any
set changed [dict create]

proc revert_cell {name} {
    global changed
    lassign [dict get $changed $name] master saving step inst round earlier
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
    if {$earlier eq ""} {
        dict unset changed $name
    } else {
        dict set changed $name $earlier
    }
}

# Cells kept and power saved by each step
proc step_totals {} {
    global changed
    set totals [dict create]
    dict for {name change} $changed {
        while {$change ne ""} {
            lassign $change master saving step inst round change
            if {![dict exists $totals $step]} {
                dict set totals $step {0 0.0}
            }
            lassign [dict get $totals $step] count total
            dict set totals $step [list [incr count] [expr {$total + $saving}]]
        }
    }
    return $totals
}

# REFERENCE SLACK
# Ends under the margins before the changes keep their slack as a floor, so
# the stage never takes slack from a path that is already short of margin.
proc ends_below {scene delay limit} {
    set slacks [dict create]
    foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $limit] {
        dict set slacks [get_full_name [get_property $end endpoint]] $end
    }
    return $slacks
}

proc slack_floors {scene delay limit} {
    set floors [dict create]
    dict for {name end} [ends_below $scene $delay $limit] {
        dict set floors $name [get_property $end slack]
    }
    return $floors
}

# Ends under their margin that are new or lost slack against the floors;
# scan inputs (SI) get scan_limit
proc new_misses {scene delay limit scan_limit floors} {
    set misses {}
    dict for {name end} [ends_below $scene $delay [expr {max($limit, $scan_limit)}]] {
        set slack [get_property $end slack]
        set margin [expr {[string match */SI $name] ? $scan_limit : $limit}]
        if {$slack < $margin && (![dict exists $floors $name] || $slack < [dict get $floors $name] - 0.1)} {
            lappend misses $end
        }
    }
    return $misses
}

# Cells of the current round go back, those that save least first; cells of
# earlier rounds, which were already timed, only where the path holds none
set current_round ""
proc revert_key {name} {
    global changed current_round
    lassign [dict get $changed $name] master saving step inst round
    return [list $name [expr {$round eq $current_round ? 0 : 1}] $saving]
}

proc current_round_only {candidates} {
    set current {}
    foreach candidate $candidates {
        if {[lindex $candidate 1] == 0} {
            lappend current $candidate
        }
    }
    return $current
}

# Changed cells on each missed path, and on the nets of its cells' pins,
# take their old master back. The nets of the launch and capture registers
# count too, because a swapped register on the same clock leaf moves both
# clock arrivals a little. With share below 1 only that share of a path's
# changed cells goes back in one call, so that the cells that save most
# stay where a few reverts are enough.
proc revert_on_paths {ends share} {
    global changed
    set reverted 0
    foreach end $ends {
        set pins {}
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} {
                lappend pins $pin
            } else {
                lappend pins {*}[get_pins -of_objects [$pin instance]]
            }
        }
        foreach register [list [get_property $end startpoint] [get_property $end endpoint]] {
            if {![$register is_top_level_port]} {
                lappend pins {*}[get_pins -of_objects [$register instance]]
            }
        }
        set names [dict create]
        foreach pin $pins {
            dict set names [get_full_name [$pin instance]] 1
            set net [$pin net]
            if {$net ne "NULL"} {
                foreach load [get_pins -quiet -of_objects $net] {
                    dict set names [get_full_name [$load instance]] 1
                }
            }
        }
        # A slew from further back can still reach the path, because the
        # timer carries the worst slew of a cell's inputs to its output, so
        # the fanin cone of the end is searched too, first a few levels deep
        # and then whole, for cells of the current round
        set near {}
        foreach name [dict keys $names] {
            if {[dict exists $changed $name]} {
                lappend near [revert_key $name]
            }
        }
        set candidates [current_round_only $near]
        foreach levels [list [list -levels $::power_fanin_levels] {}] {
            if {[llength $candidates] > 0} {
                break
            }
            set cone {}
            foreach cell [get_fanin -to [get_property $end endpoint] -only_cells {*}$levels] {
                set name [get_full_name $cell]
                if {[dict exists $changed $name]} {
                    lappend cone [revert_key $name]
                }
            }
            set candidates [current_round_only $cone]
        }
        if {[llength $candidates] == 0} {
            set candidates [expr {[llength $near] > 0 ? $near : $cone}]
        }
        set candidates [lsort -real -index 2 $candidates]
        set count [expr {max(1, int(ceil($share * [llength $candidates])))}]
        foreach candidate [lrange $candidates 0 [expr {$count - 1}]] {
            revert_cell [lindex $candidate 0]
            incr reverted
        }
    }
    return $reverted
}

set start_time [clock seconds]
proc elapsed {} {
    return [expr {[clock seconds] - $::start_time}]
}

proc worst_pin_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set setup_floors [slack_floors $slow max $power_setup_margin]
puts "POWER [dict size $setup_floors] ends under $power_setup_margin ps setup slack keep theirs as a floor"

# Hold is judged with scan_en free, so that shift paths count too. Scan
# inputs take the ECO repair's scan margin, and every other end the largest
# of its other hold margins.
set hold_scan_margin $hold_margin_eco_scan
set hold_data_margin 0
foreach name [info vars hold_margin_eco_*] {
    if {$name ne "hold_margin_eco_scan"} {
        set hold_data_margin [expr {max($hold_data_margin, [set $name])}]
    }
}
unset_case_analysis [get_ports scan_en]
set hold_floors [slack_floors $fast min [expr {max($hold_scan_margin, $hold_data_margin)}]]
set_case_analysis 0 [get_ports scan_en]
puts "POWER [dict size $hold_floors] ends under $hold_data_margin ps hold slack ($hold_scan_margin ps at SI) keep theirs as a floor"

# Setup misses against the floors are mended by reverts, the least saving
# cells first, until none is left
proc mend_setup {step} {
    global slow setup_floors power_setup_margin
    for {set round 1} {$round <= 10} {incr round} {
        set misses [new_misses $slow max $power_setup_margin $power_setup_margin $setup_floors]
        if {[llength $misses] == 0} {
            return
        }
        set reverted [revert_on_paths $misses [expr {$round < 6 ? 0.5 : 1.0}]]
        puts "POWER $step: $reverted cells reverted on [llength $misses] setup misses"
    }
    set misses [new_misses $slow max $power_setup_margin $power_setup_margin $setup_floors]
    if {[llength $misses] > 0} {
        foreach end $misses {
            set name [get_full_name [get_property $end endpoint]]
            puts [format "POWER setup miss %s %.2f ps, floor %s" $name [get_property $end slack] \
                [expr {[dict exists $setup_floors $name] ? [dict get $setup_floors $name] : "none"}]]
        }
        error "power_recover: [llength $misses] setup misses left after $step"
    }
}

# Moves are {name saving instance master}, best first. Each round takes the
# cells whose worst slack through them is at least the margin and the
# round's guard, changes them all and reverts where setup fell under the
# margin or its floor. A cell reverted in a round is not tried again. A
# revert undoes only the last step that changed a cell.
proc change_in_rounds {moves step} {
    global changed current_round power_setup_margin power_swap_guards
    set blocked [dict create]
    foreach guard $power_swap_guards {
        set current_round "$step $guard"
        set picked {}
        foreach move $moves {
            lassign $move name saving inst master
            if {[dict exists $blocked $name] || ([dict exists $changed $name]
                    && [lindex [dict get $changed $name] 2] eq $step)} {
                continue
            }
            if {[worst_pin_slack $inst] >= $power_setup_margin + $guard} {
                lappend picked $move
            }
        }
        set done {}
        foreach move $picked {
            lassign $move name saving inst master
            set old [get_property $inst ref_name]
            if {![replace_cell $inst [lindex [get_lib_cells */$master] 0]]} {
                dict set blocked $name 1
                continue
            }
            set earlier [expr {[dict exists $changed $name] ? [dict get $changed $name] : ""}]
            dict set changed $name [list $old $saving $step $inst $current_round $earlier]
            lappend done $name
        }
        mend_setup "$step, guard $guard ps"
        mend_electrical $step
        set kept_count 0
        foreach name $done {
            if {[dict exists $changed $name] && [lindex [dict get $changed $name] 2] eq $step} {
                incr kept_count
            } else {
                dict set blocked $name 1
            }
        }
        puts "POWER $step, guard $guard ps: $kept_count of [llength $done] cells kept, [elapsed] s"
    }
    lassign [dict get [step_totals] $step] count total
    puts [format "POWER %s: %d cells changed, %.1f uW less by the stage's estimate" $step $count [expr {1e6 * $total}]]
}

# Slew and capacitance limits broken at a changed cell or its net send the
# net's changed cells back. They are read with scan_en free, because its
# case analysis hides the scan enable nets, whose slew sign-off judges (run
# rel11: 8 SE pins at 343 ps against 320 after swaps on their buffers).
proc mend_electrical {step} {
    global changed
    unset_case_analysis [get_ports scan_en]
    with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
    set_case_analysis 0 [get_ports scan_en]
    set violators [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $report]
    if {[llength $violators] / 2 != [regexp -all {\(VIOLATED\)} $report]} {
        error "power_recover: unread lines in the slew and capacitance report"
    }
    set reverted 0
    foreach {line name} $violators {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            continue
        }
        set names [list [get_full_name [[lindex $pin 0] instance]]]
        set net [[lindex $pin 0] net]
        if {$net ne "NULL"} {
            foreach other [get_pins -quiet -of_objects $net] {
                lappend names [get_full_name [$other instance]]
            }
        }
        foreach name $names {
            if {[dict exists $changed $name]} {
                revert_cell $name
                incr reverted
            }
        }
    }
    if {$reverted > 0} {
        puts "POWER $step: $reverted cells reverted on slew or capacitance limits"
    }
}

# THRESHOLD SWAP
# Every SLVT cell has an LVT cell of the same footprint and pins. Cells go
# in order of leakage saved, which the timer gives for one cell of each
# master in both flavours at the slow corner. The twins of the scan flops
# and of HB1xp67 are barred from repair, and the swap puts them in all the
# same, because the block already holds them.
set swappable {}
foreach inst [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *] {
    set twin [regsub {_SL$} [get_property $inst ref_name] _L]
    if {![[$block findInst [get_full_name $inst]] isDoNotTouch] && [llength [get_lib_cells -quiet */$twin]] > 0} {
        lappend swappable $inst
    }
}
set probes [dict create]
foreach inst $swappable {
    set master [get_property $inst ref_name]
    if {![dict exists $probes $master]} {
        dict set probes $master $inst
    }
}
set leakage [dict create]
dict for {master inst} $probes {
    dict set leakage $master [lindex [sta::instance_power $inst $slow] 2]
}
dict for {master inst} $probes {
    replace_cell $inst [lindex [get_lib_cells */[regsub {_SL$} $master _L]] 0]
}
set saving [dict create]
dict for {master inst} $probes {
    dict set saving $master [expr {[dict get $leakage $master] - [lindex [sta::instance_power $inst $slow] 2]}]
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
}
set moves {}
foreach inst $swappable {
    set master [get_property $inst ref_name]
    if {[dict get $saving $master] > 0} {
        lappend moves [list [get_full_name $inst] [dict get $saving $master] $inst [regsub {_SL$} $master _L]]
    }
}
change_in_rounds [lsort -real -decreasing -index 1 $moves] "threshold swap"

# HOLD AT THE FAST CORNER
# Ends that the changes took under the hold margins, or under their own
# slack where they already stood below, get their changed cells back.
unset_case_analysis [get_ports scan_en]
for {set round 1} {$round <= 5} {incr round} {
    set misses [new_misses $fast min $hold_data_margin $hold_scan_margin $hold_floors]
    if {[llength $misses] == 0} {
        break
    }
    set reverted [revert_on_paths $misses 1.0]
    puts "POWER hold: $reverted cells reverted on [llength $misses] new hold misses"
    if {$reverted == 0} {
        break
    }
}
set hold_misses [llength [new_misses $fast min $hold_data_margin $hold_scan_margin $hold_floors]]
set_case_analysis 0 [get_ports scan_en]
puts "POWER hold: $hold_misses new hold misses left"
if {$hold_misses > 0} {
    error "power_recover: $hold_misses new hold misses that reverts could not mend"
}

foreach inst $kept {
    $inst setDoNotTouch 0
}

# CHANGES
dict for {step total} [step_totals] {
    puts [format "POWER %s: %d changes kept, %.1f uW less by the stage's estimate" $step {*}[lreplace $total 1 1 \
        [expr {1e6 * [lindex $total 1]}]]]
}
set added 0
set resized 0
set footprints 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    set old [lindex [dict get $before $name] 1]
    set master [$inst getMaster]
    if {$old ne [$master getName]} {
        incr resized
        set old_master [[ord::get_db] findMaster $old]
        if {[$old_master getWidth] != [$master getWidth] || [$old_master getHeight] != [$master getHeight]} {
            incr footprints
        }
    }
}
puts "POWER $resized masters changed, $footprints of them to another footprint, $added cells added"

# ROUTING
# A threshold swap keeps the footprint and pin shapes, so the routes stay
if {$footprints > 0 || $added > 0} {
    error "power_recover: $footprints changed footprints and $added added cells would need routing"
}

set base [file rootname $env(STAGE_RESULT)]
write_db $env(STAGE_RESULT)
write_def $base.def

extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $base.spef
foreach corner {slow fast} {
    read_spef -corner $corner $base.spef
}
stage_figures POWER
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > [file join $stage_dir power_paths.txt]
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > [file join $stage_dir power_hold_paths.txt]
report_check_types -max_slew -max_capacitance -violators
report_design_area
