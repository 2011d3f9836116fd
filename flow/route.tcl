source [file join [file dirname [info script]] settings.tcl]
source $env(PNR_HOOKS)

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
# Only ends that miss are repaired here, and the margins are kept on the
# extraction in the ECO stage: a cell put in on global routes stays even
# where the extraction finds it is not needed. Paths from input ports are left
# to the ECO stage, which first puts a buffer after each port: repaired here,
# m_axis_tready got 200 ps of delay cells at the slow corner that it no
# longer needed, and missed setup at sign-off.
set_false_path -hold -from [all_inputs]
repair_hold_misses $hold_margin_route
unset_path_exceptions -hold -from [all_inputs]
set_case_analysis 0 [get_ports scan_en]
# Hold cells can take setup slack; that is won back in functional mode
repair_timing -setup -setup_margin 5
detailed_placement
route_globally -end_incremental
check_placement
estimate_parasitics -global_routing
stage_figures GRT

# DETAILED ROUTE
set drc_file [file join $stage_dir route_drc.rpt]
set route_options [list -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top]

proc violation_count {} {
    global drc_file
    if {![file exists $drc_file]} {
        return 0
    }
    return [regexp -all -line {^\s*violation type} [read [open $drc_file]]]
}

file delete $drc_file
detailed_route -output_drc $drc_file {*}$route_options
set violations [violation_count]
puts "ROUTE router DRC violations $violations"

# DRC REPAIR
# Where the router leaves violations at crowded pins, the cells named in
# them get room of two sites on each side, the placement is legalized
# around them, and the nets of every cell that moved are routed again,
# each round with another seed for the router's choices. A clock trunk
# named in a violation loses its wide rule, since the router left notches
# in wide wires that no new start removed.
proc drc_cells {} {
    global drc_file block
    set cells [dict create]
    set text [read [open $drc_file]]
    foreach name [regexp -all -inline {inst:(\S+)} $text] {
        if {[string match inst:* $name]} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
            dict set cells $name $inst
        }
    }
    foreach name [regexp -all -inline {net:(\S+)} $text] {
        if {[string match net:* $name]} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock]} {
                dict set cells [$inst getName] $inst
            }
        }
    }
    return $cells
}

for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
    set cells [drc_cells]
    if {[dict size $cells] == 0} {
        break
    }
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }
    set_placement_padding -instances [get_cells [dict keys $cells]] -left 2 -right 2
    global_route -start_incremental
    detailed_placement
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] || ![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    foreach name [regexp -all -inline {net:(\S+)} [read [open $drc_file]]] {
        set net [$block findNet $name]
        if {![string match net:* $name] && $net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            dict set touched $name $net
            puts "ROUTE $name routed on the default rule"
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set_placement_padding -instances [get_cells [dict keys $cells]] -left 0 -right 0
    file delete $drc_file
    detailed_route -output_drc $drc_file {*}$route_options -or_seed $round
    set violations [violation_count]
    puts "ROUTE round $round: [dict size $cells] cells given room, [dict size $touched] nets routed again, $violations violations left"
}
check_placement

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
