# SCAN STITCH
# Chains follow the first global placement, each within one clock domain.
# This sets their membership and ports; the clock tree stage orders each
# chain's flops again by clock leaf (scan_restitch.tcl).
# SDFH has only QN, so the data inverts at every link; shift still moves
# each bit through the chain, and the scan shift test expects the inversions.
set block [ord::get_db_block]
lassign $scan_cell_map plain_prefix scan_prefix

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal] || [$candidate getIoType] eq "OUTPUT"} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set iterm $next
    }
    return ""
}

set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match $scan_prefix* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    dict lappend flops $root $inst
}
set domains [lsort [dict keys $flops]]
if {$domains ne [lsort {sample_clk hclk}]} {
    error "scan stitch: scan flops on clocks {$domains}, expected sample_clk and hclk"
}

# Each chain takes a band of the core with an equal share of its domain's
# flops, runs east along the lower half of the band and back west along the
# upper half, so that both its ends lie near the scan pins on the west edge.
proc by_position {index insts} {
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [lindex [$inst getLocation] $index] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend ordered [lindex $item 1]
    }
    return $ordered
}

proc chains_in_bands {insts count} {
    set chains {}
    foreach band [split_even [by_position 1 $insts] $count] {
        lassign [split_even $band 2] lower upper
        lappend chains [concat [by_position 0 $lower] [lreverse [by_position 0 $upper]]]
    }
    return $chains
}

proc split_even {items count} {
    set chains {}
    set total [llength $items]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last [expr {($i + 1) * $total / $count - 1}]
        lappend chains [lrange $items $first $last]
    }
    return $chains
}

set sample_chains [expr {$scan_chains - $scan_chains_hclk}]
set chains [concat \
    [chains_in_bands [dict get $flops sample_clk] $sample_chains] \
    [chains_in_bands [dict get $flops hclk] $scan_chains_hclk]]

# SCAN PINS
# The scan pins keep the places that the floorplan gave them, handed out
# again from south to north so that each chain's pins face its band.
proc pin_slot {name} {
    set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}

set slots {}
for {set index 0} {$index < $scan_chains} {incr index} {
    lappend slots [pin_slot "scan_in\[$index\]"] [pin_slot "scan_out\[$index\]"]
}
set slots [lsort -integer -index 1 $slots]

proc band_middle {chain} {
    set sum 0
    foreach inst $chain {
        incr sum [lindex [$inst getLocation] 1]
    }
    return [expr {$sum / [llength $chain]}]
}

set order {}
for {set index 0} {$index < $scan_chains} {incr index} {
    lappend order [list $index [band_middle [lindex $chains $index]]]
}
set rank 0
foreach item [lsort -integer -index 1 $order] {
    set index [lindex $item 0]
    foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
        lassign [lindex $slots $rank] left bottom right top layer
        place_pin -pin_name $name -layer $layer \
            -location [list [microns [expr {($left + $right) / 2}]] [microns [expr {($bottom + $top) / 2}]]] \
            -pin_size [list [microns [expr {$right - $left}]] [microns [expr {$top - $bottom}]]]
        incr rank
    }
}

# CONNECTIONS
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

set report [open [file join $env(STAGE_DIR) scan_chains.txt] w]
set index 0
foreach chain $chains {
    set domain [expr {$index < $sample_chains ? "sample_clk" : "hclk"}]
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
        puts $report "$index $domain [$inst getName]"
    }

    # The port leaves its constant driver for the chain's last flop
    set out [$block findBTerm "scan_out\[$index\]"]
    set tied [$out getNet]
    $out disconnect
    $out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    puts [format "SCAN CHAIN %2d %-10s %5d flops" $index $domain [llength $chain]]
    incr index
}
close $report
