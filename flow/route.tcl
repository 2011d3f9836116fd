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

set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)

set barred {}
foreach cell [get_lib_cells $repair_dont_use] {
    if {![string match $repair_dont_use_except [get_name $cell]]} {
        lappend barred $cell
    }
}
set_dont_use $barred

source $env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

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

# GLOBAL ROUTE
# Signals stay within the specification's layers; the clock trunks keep
# to M5 and above. The router stops with an error where gcells are left
# short of tracks, which ends the stage. A reserve of 5% on every layer
# spreads the routes; where routes exceed the reserve but not the tracks,
# the router goes on and lists those gcells in the congestion report.
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock M5-$signal_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top 0.05
set congestion_file [file join $stage_dir congestion.rpt]
file delete $congestion_file

proc route_globally {args} {
    global congestion_file
    if {[catch {global_route {*}$args -congestion_report_file $congestion_file} message]} {
        error "route: global routing left overflow ($message), see $congestion_file"
    }
    if {[file exists $congestion_file]} {
        puts "ROUTE global routing within the tracks, over the reserve in places: $congestion_file"
    } else {
        puts "ROUTE global routing without overflow"
    }
}

route_globally -verbose -congestion_iterations 100

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
stage_figures GRT-before-repair
# Setup in functional mode, hold with scan enable free, as at the tree
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15
set_case_analysis 0 [get_ports scan_en]
detailed_placement
route_globally -end_incremental
check_placement
estimate_parasitics -global_routing
stage_figures GRT

# DETAILED ROUTE
set drc_file [file join $stage_dir route_drc.rpt]
detailed_route -output_drc $drc_file -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top
set violations 0
if {[file exists $drc_file]} {
    set violations [regexp -all -line {^\s*violation type} [read [open $drc_file]]]
}
puts "ROUTE router DRC violations $violations"

set base [file rootname $env(STAGE_RESULT)]
write_db $env(STAGE_RESULT)
write_def $base.def

# EXTRACTED TIMING
# One rule set serves both corners; the SPEF is read back per corner so
# that each is annotated.
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $base.spef
foreach corner {slow fast} {
    read_spef -corner $corner $base.spef
}
stage_figures ROUTE
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > [file join $stage_dir route_paths.txt]
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > [file join $stage_dir route_hold_paths.txt]
foreach corner {slow fast} {
    report_clock_skew -scenes $corner
}
report_design_area
