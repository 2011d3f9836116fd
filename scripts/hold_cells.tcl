# Counts the hold cells of a routed database by what they finally drive:
# a scan input (SI), a data input (D), a macro pin or another cell's input.
# A string of hold cells counts once per cell, under the pin at its end.
# Reads DATABASE; prints one line per kind and the total.
read_db $env(DATABASE)
set block [ord::get_db_block]
set counts [dict create]
set total 0

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    incr total
    # Follow a string of hold cells, each the only load of the one before
    set current $inst
    set loads {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [output_net $current]
        if {$net eq "NULL"} {
            break
        }
        set loads {}
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[string match hold* [$load getName]] && [llength [$net getITerms]] == 2} {
                set next $load
            } else {
                lappend loads $iterm
            }
        }
        if {$next eq ""} {
            break
        }
        set current $next
    }
    set kind "none"
    foreach iterm $loads {
        set pin [[$iterm getMTerm] getName]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set kind "macro pin"
            break
        } elseif {$pin eq "SI"} {
            set kind "scan input SI"
            break
        } elseif {$pin eq "D"} {
            set kind "data input D"
            break
        } else {
            set kind "other cell input"
        }
    }
    dict incr counts $kind
}
if {$total == 0} {
    error "hold_cells: no cell named hold* in $env(DATABASE)"
}
foreach kind [lsort [dict keys $counts]] {
    puts [format "%8d  %s" [dict get $counts $kind] $kind]
}
puts [format "%8d  hold cells in all" $total]
