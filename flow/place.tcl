source [file join [file dirname [info script]] common.tcl]

read_db $env(STAGE_INPUT)
set block [ord::get_db_block]
set_wire_values
# Scan enable stays free here, so that repair buffers it and times shift paths
set ::scan_enable_free 1
read_sdc $env(REPAIR_SDC)

set barred {}
foreach cell [get_lib_cells $repair_dont_use] {
    if {![string match $repair_dont_use_except [get_name $cell]]} {
        lappend barred $cell
    }
}
set_dont_use $barred

# STREAM PORT CORNER
# The stream port's registers, the cells on its nets and the logic that
# only they read are placed in the north-east corner of the strip, beside
# their pins and where the ECO revision takes the port. The corner region
# is a square of the area that they need.
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set stream_input [get_ports m_axis_tready]
set port_cells [dict create]
foreach pin [get_fanin -to $stream_outputs -startpoints_only] {
    if {![$pin is_top_level_port]} {
        set inst [sta::sta_to_db_inst [$pin instance]]
        dict set port_cells [$inst getName] $inst
    }
}
foreach pin [get_fanout -from $stream_input -endpoints_only] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict set port_cells [$inst getName] $inst
}
foreach port [concat $stream_outputs $stream_input] {
    set bterm [$block findBTerm [get_full_name $port]]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential]} {
            dict set port_cells [$inst getName] $inst
        }
    }
}

proc only_feeds {inst cells} {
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
                if {![dict exists $cells [[$load getInst] getName]]} {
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
        if {[dict exists $port_cells [$inst getName]] || [$master getType] ne "CORE" || [$master isSequential]} {
            continue
        }
        if {[only_feeds $inst $port_cells]} {
            dict set port_cells [$inst getName] $inst
            set grown 1
        }
    }
}

set port_area 0.0
dict for {name inst} $port_cells {
    set master [$inst getMaster]
    set port_area [expr {$port_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set region_top [$core yMax]
set region_width [expr {sqrt($port_area / $port_region_fill)}]
if {$region_width > $north_strip_depth} {
    error [format "place: the stream port needs a corner of %.1f um, the strip is %.1f um deep" $region_width $north_strip_depth]
}
set region_bottom [expr {$region_top - [dbu $region_width]}]
set region_right [$core xMax]
set region_left [expr {$region_right - [dbu $region_width]}]
set region [odb::dbRegion_create $block stream_port_corner]
odb::dbBox_create $region $region_left $region_bottom $region_right $region_top
set group [odb::dbGroup_create $region stream_port]
dict for {name inst} $port_cells {
    $group addInst $inst
}
puts [format "PLACE %d stream port cells, %.1f um2, in a corner region of %.2f um square" [dict size $port_cells] \
    $port_area $region_width]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

source [file join [file dirname [info script]] scan_stitch.tcl]

# The chains add a net to every scan flop, so the placement follows them
global_placement -incremental -timing_driven -routability_driven -density $place_density

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# The region has served: later legalizing may move these cells a little
# like any other, and the ECO revision takes them elsewhere
dict for {name inst} $port_cells {
    if {[$block findInst $name] ne "NULL"} {
        $group removeInst $inst
    }
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# REPORT
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file join $env(STAGE_DIR) place_paths.txt]
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
puts [format "PLACE slow corner setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
report_design_area
report_tns
report_wns

# POWER GRID
# Every supply shape must connect. The drop is analysed with the macros at
# the specification's power estimates and the cells at their own power with
# default activity, before the clock tree, so it reads low by the tree's share.
check_power_grid -net VDD
check_power_grid -net VSS
dict for {layer resistance} $mesh_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
}
set limits [read [open $env(SIGNOFF_LIMITS)]]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp "\n$master = (\[0-9.\]+)" $limits -> macro_mw]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_mw / 1000.0}]
    }
}
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file [file join $env(STAGE_DIR) ir_$net.csv]
}

set base [file rootname $env(STAGE_RESULT)]
write_def $base.def
write_verilog $base.v
write_db $env(STAGE_RESULT)
