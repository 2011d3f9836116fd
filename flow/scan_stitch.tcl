# SCAN STITCH
# Chains follow the first global placement: each clock domain's scan flops
# are laid in one serpentine through stripes of the core, and cut into
# chains of equal length. SDFH has only QN, so the data inverts at every
# link; shift still moves each bit through the chain, and the scan shift
# test expects the inversions.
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

# Serpentine order: stripes west to east, up one stripe and down the next
proc serpentine {insts} {
    set core [[ord::get_db_block] getCoreArea]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set stripe [expr {int(([microns $x] - [microns [$core xMin]]) / $::scan_stripe_width)}]
        set along [expr {$stripe % 2 ? -$y : $y}]
        lappend keyed [list $stripe $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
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
    [split_even [serpentine [dict get $flops sample_clk]] $sample_chains] \
    [split_even [serpentine [dict get $flops hclk]] $scan_chains_hclk]]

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
