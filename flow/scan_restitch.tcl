# SCAN RESTITCH
# Stitched by location before the tree, a chain changed clock leaf at
# almost every other link, and each such link carries the on-chip
# variation of two clock paths: hold repair put a buffer on half the SI
# pins. Each chain keeps its flops, ports and pins, and is taken again leaf
# by leaf, with the leaves of one parent buffer in a row, so that most
# links between leaves share the clock path down to that parent. Parents
# and leaves go from the latest clock arrival to the earliest. Those within
# the window of the latest one left count as equally late and the nearest
# is taken, so that a chain crosses its band a few times, not once a leaf.
set block [ord::get_db_block]
set restitch_window 10.0 ;# ps
set sample_chains [expr {$scan_chains - $scan_chains_hclk}]

# CHAINS AS STITCHED
# Each chain is traced back from its scan_out port through the buffers and
# inverters that repair put on the way.
proc restitch_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    return {none NULL}
}

proc restitch_single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        return NULL
    }
    return [lindex $inputs 0]
}

proc restitch_trace {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set flops {}
    while {1} {
        if {$net eq "NULL"} {
            error "scan restitch: chain $index is open after [llength $flops] flops"
        }
        lassign [restitch_driver $net] kind driver
        if {$kind eq "none"} {
            error "scan restitch: net [$net getName] of chain $index has no driver"
        }
        if {$kind eq "port"} {
            if {[$driver getName] ne "scan_in\[$index\]"} {
                error "scan restitch: chain $index reaches port [$driver getName]"
            }
            return [lreverse $flops]
        }
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
            lappend flops $inst
            set net [[$inst findITerm SI] getNet]
            continue
        }
        set input [restitch_single_input $inst]
        if {$input eq "NULL" || [[$inst getMaster] isSequential]} {
            error "scan restitch: chain $index runs through [$inst getName]"
        }
        set net [$input getNet]
    }
}

set chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
    lappend chains [restitch_trace $index]
}

# CLOCK LEAVES
# Leaf and parent are the nets that drive a flop's clock pin and that
# leaf's buffer. Arrivals are the slow corner's, from the tree's arrival
# procedure, at every clock pin.
proc restitch_parent {leaf} {
    set net [[ord::get_db_block] findNet $leaf]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set input [restitch_single_input [$iterm getInst]]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [[$input getNet] getName]
            }
        }
    }
    return $leaf
}

set flop_leaf [dict create]
set flop_parent [dict create]
set flop_arrival [dict create]
set parents [dict create]
foreach chain $chains {
    foreach inst $chain {
        set name [$inst getName]
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {![dict exists $parents $leaf]} {
            dict set parents $leaf [restitch_parent $leaf]
        }
        set time [arrival [get_pins $name/CLK] slow]
        if {$time eq ""} {
            error "scan restitch: no clock arrival at $name/CLK"
        }
        dict set flop_leaf $name $leaf
        dict set flop_parent $name [dict get $parents $leaf]
        dict set flop_arrival $name $time
    }
}

# ORDER
proc restitch_distance {from inst} {
    lassign [$inst getLocation] x y
    return [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
}

proc restitch_pin_location {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops by the groups of each level in turn (parent, then leaf),
# and at the end by location alone; here is the place of the flop taken last
proc restitch_order {insts levels window here_name} {
    global flop_arrival
    upvar $here_name here
    set order {}
    if {[llength $levels] == 0} {
        set left $insts
        while {[llength $left] > 0} {
            set nearest 0
            set nearest_distance inf
            set position 0
            foreach inst $left {
                set distance [restitch_distance $here $inst]
                if {$distance < $nearest_distance} {
                    set nearest $position
                    set nearest_distance $distance
                }
                incr position
            }
            set inst [lindex $left $nearest]
            set left [lreplace $left $nearest $nearest]
            lappend order $inst
            set here [lrange [$inst getLocation] 0 1]
        }
        return $order
    }

    upvar #0 flop_[lindex $levels 0] group_of
    set groups [dict create]
    set times [dict create]
    foreach inst $insts {
        set name [$inst getName]
        dict lappend groups [dict get $group_of $name] $inst
        dict lappend times [dict get $group_of $name] [dict get $flop_arrival $name]
    }
    set arrivals [dict create]
    dict for {group values} $times {
        dict set arrivals $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    while {[dict size $groups] > 0} {
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        set best ""
        set best_distance inf
        dict for {group members} $groups {
            if {[dict get $arrivals $group] < $latest - $window} {
                continue
            }
            foreach inst $members {
                set distance [restitch_distance $here $inst]
                if {$distance < $best_distance} {
                    set best $group
                    set best_distance $distance
                }
            }
        }
        lappend order {*}[restitch_order [dict get $groups $best] [lrange $levels 1 end] $window here]
        dict unset groups $best
        dict unset arrivals $best
    }
    return $order
}

# Link length, links between leaves, and links that capture on a later
# leaf than they launch from
proc restitch_figures {chain start} {
    global flop_leaf flop_arrival
    set length 0
    set crossings 0
    set late 0
    set here $start
    set previous ""
    foreach inst $chain {
        set name [$inst getName]
        set length [expr {$length + [restitch_distance $here $inst]}]
        set here [lrange [$inst getLocation] 0 1]
        set leaf [dict get $flop_leaf $name]
        set time [dict get $flop_arrival $name]
        if {$previous ne "" && $leaf ne [lindex $previous 0]} {
            incr crossings
            if {$time > [lindex $previous 1]} {
                incr late
            }
        }
        set previous [list $leaf $time]
    }
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double($length) / $micron}] $crossings $late]
}

# CONNECTIONS
proc restitch_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# Buffers and inverters left without a load go, back to the first cell
# that still drives something else
proc restitch_sweep {net} {
    set removed 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$loads > 0 || $driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [restitch_single_input $inst]
        if {$input eq "NULL" || [[$inst getMaster] isSequential]} {
            break
        }
        set next [$input getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $next
    }
    return $removed
}

set report [open [file join $env(STAGE_DIR) scan_chains.txt] w]
set removed 0
set index 0
foreach chain $chains {
    set domain [expr {$index < $sample_chains ? "sample_clk" : "hclk"}]
    set start [restitch_pin_location "scan_in\[$index\]"]
    lassign [restitch_figures $chain $start] length_before crossings_before late_before
    set here $start
    set order [restitch_order $chain {parent leaf} $restitch_window here]
    lassign [restitch_figures $order $start] length_after crossings_after late_after
    if {[lsort $order] ne [lsort $chain]} {
        error "scan restitch: chain $index lost or gained flops"
    }

    set old_nets {}
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $order {
        set si [$inst findITerm SI]
        lappend old_nets [$si getNet]
        $si disconnect
        $si connect $previous
        set previous [restitch_output_net $inst]
        puts $report "$index $domain [$inst getName]"
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    lappend old_nets [$out getNet]
    $out disconnect
    $out connect $previous
    foreach net [lsort -unique $old_nets] {
        incr removed [restitch_sweep $net]
    }

    puts [format "SCAN RESTITCH %2d %-10s %5d flops, links between leaves %4d -> %4d, to a later leaf %4d -> %4d, length %5.0f -> %5.0f um" \
        $index $domain [llength $order] $crossings_before $crossings_after $late_before $late_after $length_before $length_after]
    incr index
}
close $report
puts "SCAN RESTITCH $removed buffers left without a load removed"
