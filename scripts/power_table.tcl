# SIGN-OFF FIGURES
set figures [exec python3 -c {
import json, sys
figures = json.load(open(sys.argv[1]))["figures"]
print(*(figures[name] for name in ("power_mw", "macro_power_mw", "sequential_power_mw",
                                   "combinational_power_mw", "clock_power_mw", "registers")))
} $env(REPORT)]
lassign $figures signoff_power signoff_macros signoff_sequential signoff_combinational signoff_clock signoff_registers
set signoff_cells [expr {$signoff_power - $signoff_macros}]

# WORKLOAD ACTIVITY
# Each line gives a pin and its toggles per second and share of time high.
# The file ends with the loop that applies them, so a file without that
# loop was cut short.
set file [open $env(ACTIVITY)]
set line_number 0
set complete 0
while {[gets $file line] >= 0} {
    incr line_number
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]
            && [string is double -strict $rate] && [string is double -strict $duty]} {
        set activity([subst -nocommands -novariables $name]) [list $rate $duty]
    } elseif {[string match "foreach *" $line]} {
        set complete 1
        break
    } else {
        error "power_table: $env(ACTIVITY) line $line_number does not parse: [string range $line 0 100]"
    }
}
close $file
if {!$complete || [array size activity] == 0} {
    error "power_table: $env(ACTIVITY) ends at line $line_number without its closing loop, so it is incomplete"
}

# DESIGN
# Slow corner only, as power is judged at SS
foreach library [concat $env(STD_LIBS) $env(DRIVER_LIB) $env(MACRO_LIBS)] {
    read_liberty $library
}
read_db $env(DATABASE)
read_spef $env(SPEF)
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
set_cmd_units -time ns
set block [ord::get_db_block]

# CLOCKS
# Ahead of the clock gates the tool gives every pin of a clock its full rate
# (2/period) and ignores set_power_activity there. The periods are kept and
# the clocks removed, as in sign-off's power run, so that every annotated
# pin takes the workload's own rate.
set roots [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set roots [get_full_name $source] [get_property $clock period]
    }
}
delete_clock [all_clocks]

# CLOCK TREES
# Each clock is followed from its port through buffers, inverters and clock
# gates. A register at the end is gated when a clock gate lies on the way.
set groups [dict create]
set register_clocks [dict create]
set queue {}
dict for {port period} $roots {
    lappend queue [[$block findBTerm $port] getNet] $period 0
}
while {[llength $queue]} {
    set queue [lassign $queue net period gated]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [$master isBlock]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        set output [$inst getFirstOutput]
        if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            dict set groups $name "clock gates"
            lappend queue [$output getNet] $period 1
        } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]] && $output ne "NULL"} {
            dict set groups $name "clock tree"
            lappend queue [$output getNet] $period $gated
        } else {
            dict set groups $name [expr {$gated ? "gated registers" : "free registers"}]
            dict set register_clocks $name [list $period [[$iterm getMTerm] getName]]
        }
    }
}
if {[dict size $register_clocks] == 0} {
    error "power_table: no register found on the clocks of $env(FUNC_SDC)"
}

# ANNOTATION
# set_power_activity counts -density per command time unit (ns here), the
# file per second.
set annotated 0
set unannotated 0
set unannotated_cells [dict create]
set cells [get_cells *]
foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists activity($name)]} {
            lassign $activity($name) rate duty
            set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
            incr annotated
        } else {
            incr unannotated
            dict set unannotated_cells [get_full_name $cell] 1
        }
    }
}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[info exists activity($name)]} {
        lassign $activity($name) rate duty
        set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
    }
}
set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "POWER %d pins annotated, %d not (%.2f%%), on %d cells" \
    $annotated $unannotated $coverage [dict size $unannotated_cells]]
if {$coverage < 95.0} {
    error [format "power_table: %s annotates %.2f%% of the pins with a net, under 95%%" $env(ACTIVITY) $coverage]
}

# POWER BY CELL
proc add {table key value} {
    upvar 1 $table sums
    set sums($key) [expr {[info exists sums($key)] ? $sums($key) + $value : $value}]
}

proc power {key} {
    global power
    expr {[info exists power($key)] ? $power($key) : 0.0}
}

set group_names {"clock tree" "clock gates" "gated registers" "free registers" "hold cells" "other logic"}
set units {u_input g_lane[0].u_lane g_lane[1].u_lane u_engine.u_control u_engine.u_filter u_engine.u_comb
    u_engine.u_resampler "u_engine banks, queues" u_packetizer u_host_regs u_ahb_slave u_reset_ctrl top}
set macro_power 0.0
set slvt_leakage 0.0
set slvt_cells 0
foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage total
    if {[[$inst getMaster] isBlock]} {
        set macro_power [expr {$macro_power + $total}]
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set unit top
    if {[regexp {^u_engine\.(u_control|u_filter|u_comb|u_resampler)\.} $name -> sub_unit]} {
        set unit u_engine.$sub_unit
    } elseif {[string match u_engine.* $name]} {
        set unit "u_engine banks, queues"
    } else {
        regexp {^(g_lane\[\d+\]\.u_lane|u_\w+)\.} $name -> unit
    }
    if {$unit ni $units} {
        set units [linsert $units end-1 $unit]
    }
    if {[dict exists $groups $name]} {
        set group [dict get $groups $name]
    } elseif {[string match hold* $name]} {
        set group "hold cells"
    } else {
        set group "other logic"
    }
    foreach key [list $unit,$group $unit,all all,$group all,all] {
        foreach part {internal switching leakage total} {
            add power $key,$part [expr {[set $part] * 1e3}]
        }
    }
    if {[string match *_SL [get_property $cell ref_name]]} {
        set slvt_leakage [expr {$slvt_leakage + $leakage * 1e3}]
        incr slvt_cells
    }

    # Registers: data changes and clock enables per cycle of their own clock
    if {[dict exists $register_clocks $name]} {
        lassign [dict get $register_clocks $name] period clock_pin
        set frequency [expr {1e9 / $period}]
        set data 0.0
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set data [expr {max($data, [lindex [get_property $pin activity] 0] / $frequency)}]
        }
        set enable [expr {[lindex [get_property [get_pins -of_objects $cell -filter "lib_pin_name == $clock_pin"] activity] 0] \
            / 2.0 / $frequency}]
        regsub {\$.*$} $name {} register_group
        regsub {\[\d+\]$} $register_group {} register_group
        regsub -all {\[\d+\]} $register_group {[*]} register_group
        foreach key [list unit,$unit group,$register_group] {
            foreach {part value} [list count 1 gated [expr {$group eq "gated registers"}] data $data \
                    enable $enable total [expr {$total * 1e3}]] {
                add registers $key,$part $value
            }
        }
    }
}

# UNITS AND GROUPS
set out [open $env(OUT) w]
puts $out "Standard-cell power at SS of $env(DATABASE)"
puts $out "Extraction $env(SPEF)"
puts $out "Activity $env(ACTIVITY)"
puts $out [format "%d of %d pins with a net annotated (%.2f%%), %d cells with a pin not annotated" \
    $annotated [expr {$annotated + $unannotated}] $coverage [dict size $unannotated_cells]]

puts $out "\nPower by unit and group (mW)\n"
set columns {"clock tree" "clock gates" "gated regs" "free regs" "hold cells" "other" "total" "internal" "switching" "leakage"}
puts $out [format "%-24s%s" unit [join [lmap column $columns {format %12s $column}] ""]]
foreach unit [concat $units all] {
    set values [lmap group $group_names {power $unit,$group,total}]
    foreach part {total internal switching leakage} {
        lappend values [power $unit,all,$part]
    }
    puts $out [format "%-24s%s" $unit [join [lmap value $values {format %12.3f $value}] ""]]
}
puts $out [format "\n%-24s%12s%12s%12s%12s" group internal switching leakage total]
foreach group $group_names {
    set values [lmap part {internal switching leakage total} {power all,$group,$part}]
    puts $out [format "%-24s%s" $group [join [lmap value $values {format %12.3f $value}] ""]]
}

# REGISTERS
# A register changes in a cycle when its output toggles, and its clock is
# enabled in a cycle when its clock pin toggles twice.
proc register_row {label key} {
    global registers
    set count $registers($key,count)
    format "%-48s%10d%10d%12.3f%12.2f%12.2f" $label $count $registers($key,gated) $registers($key,total) \
        [expr {100.0 * $registers($key,data) / $count}] [expr {100.0 * $registers($key,enable) / $count}]
}
set header [format "%-48s%10s%10s%12s%12s%12s" "" registers gated "power (mW)" "changes (%)" "enabled (%)"]
puts $out "\nRegisters by unit, per cycle of each register's own clock\n"
puts $out $header
foreach unit $units {
    if {[info exists registers(unit,$unit,count)]} {
        puts $out [register_row $unit unit,$unit]
    }
}
set register_groups {}
foreach key [array names registers group,*,total] {
    lappend register_groups [list [string range $key 6 end-6] $registers($key)]
}
set register_groups [lsort -real -decreasing -index 1 $register_groups]
puts $out "\nRegister groups of most power, of [llength $register_groups]\n"
puts $out $header
foreach entry [lrange $register_groups 0 24] {
    set register_group [lindex $entry 0]
    puts $out [register_row $register_group group,$register_group]
}

# AGAINST SIGN-OFF
# Sign-off counts clock gates with the clock tree and hold cells as logic
set total [power all,all,total]
set sequential [expr {[power "all,gated registers,total"] + [power "all,free registers,total"]}]
set clocking [expr {[power "all,clock tree,total"] + [power "all,clock gates,total"]}]
set combinational [expr {[power "all,hold cells,total"] + [power "all,other logic,total"]}]
puts $out [format "\n%-24s%12s%12s%12s%10s" "(mW)" "this run" sign-off difference "(%)"]
foreach {label value reference} [list "standard cells" $total $signoff_cells "  sequential" $sequential \
        $signoff_sequential "  clock" $clocking $signoff_clock "  combinational" $combinational $signoff_combinational] {
    puts $out [format "%-24s%12.3f%12.3f%+12.3f%+10.2f" $label $value $reference \
        [expr {$value - $reference}] [expr {100.0 * ($value - $reference) / $reference}]]
}
puts $out [format "\nregisters on the clock trees %d, sign-off's count %d" [dict size $register_clocks] $signoff_registers]
puts $out [format "leakage %.3f mW, of which SLVT cells %.3f mW (%d cells)" [power all,all,leakage] $slvt_leakage $slvt_cells]
puts $out [format "macros (not counted) %.3f mW from their Liberty, sign-off's stated figure %.3f mW" \
    [expr {$macro_power * 1e3}] $signoff_macros]
close $out

puts [format "POWER standard cells %.2f mW, sign-off %.2f mW (%+.2f%%)" $total $signoff_cells \
    [expr {100.0 * ($total - $signoff_cells) / $signoff_cells}]]
