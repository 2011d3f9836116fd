# LIBRARIES
foreach library $env(LIBS) {
    read_liberty $library
}

# DESIGN
read_verilog $env(NETLIST)
link_design $env(TOP)
set ::clock_tree_built 1
read_sdc $env(SDC)

# The parasitics are read after the constraints, so that the port loads
# that the constraints set reach the reduced nets. A later file replaces
# the nets that it holds, so one extraction's leaves can stand in another's.
foreach parasitics $env(SPEF) {
    read_spef $parasitics
}

# LEAVES
set limit [expr {[info exists env(LIMIT)] ? $env(LIMIT) : 60}]
set leaves {}
foreach name $env(LEAVES) {
    lappend leaves [get_nets $name]
}

# PIN TABLE
puts "corner $env(CORNER), parasitics $env(SPEF)"
puts [format "%-58s %-28s %7s %7s %7s" pin net rise fall worst]
set worst_all 0
set count 0
set over 0
set summary {}
foreach net $leaves {
    set net_name [get_property $net full_name]
    set driver ""
    set net_worst 0
    set loads 0
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
            continue
        }
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        set worst [expr {max($rise, $fall)}]
        puts [format "%-58s %-28s %7.1f %7.1f %7.1f" [get_property $pin full_name] $net_name $rise $fall $worst]
        set net_worst [expr {max($net_worst, $worst)}]
        set worst_all [expr {max($worst_all, $worst)}]
        incr loads
        incr count
        if {$worst > $limit} {
            incr over
        }
    }
    set driver_slew [expr {max([get_property $driver slew_max_rise], [get_property $driver slew_max_fall])}]
    lappend summary [list $net_name [get_property $driver full_name] \
        [get_property [get_cells -of_objects $driver] ref_name] $driver_slew $loads $net_worst]
}

# LEAF TABLE
# Slew at the leaf buffer's output beside the worst slew at its loads,
# which shows how much the wire adds
puts ""
puts [format "%-28s %-30s %-20s %7s %5s %7s" net driver cell driven loads worst]
foreach row $summary {
    puts [format "%-28s %-30s %-20s %7.1f %5d %7.1f" {*}$row]
}

# SUMMARY
puts ""
puts [format "corner %s: %d pins, worst %.1f, %d over %s" $env(CORNER) $count $worst_all $over $limit]
