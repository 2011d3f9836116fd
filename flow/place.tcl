source [file join [file dirname [info script]] common.tcl]

read_db $env(STAGE_INPUT)
set block [ord::get_db_block]
set_wire_values
# Scan enable stays free here, so that repair buffers it and times shift paths
set ::scan_enable_free 1
read_sdc $env(FUNC_SDC)

set barred {}
foreach cell [get_lib_cells $repair_dont_use] {
    if {![string match $repair_dont_use_except [get_name $cell]]} {
        lappend barred $cell
    }
}
set_dont_use $barred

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
