source [file join [file dirname [info script]] common.tcl]

read_verilog $env(STAGE_INPUT)
link_design $env(TOP)
read_sdc $env(FUNC_SDC)
set block [ord::get_db_block]
set db [ord::get_db]

# OUTLINE
# Starting utilization counts the synthesized cells and the macros over the
# core, before scan, taps and repair, as the specification takes it.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach library [$db getLibs] {
    set found [$library findSite $site_name]
    if {$found ne "NULL"} {
        set site $found
    }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set rows $core_rows
set sites $core_sites
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
puts [format "OUTLINE cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows, %d sites), utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $rows $sites \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACRO GROUPS
# Every macro is found by its master and its instance path, read without
# the netlist's escapes.
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc macros_of {master_name path_pattern} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master_name && [string match $path_pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    return [lsort -dictionary -command compare_names $found]
}

proc compare_names {a b} {
    return [string compare -nocase [plain_name $a] [plain_name $b]]
}

proc lane_macros {master_name path_pattern lane} {
    return [macros_of $master_name "g_lane\\\[$lane\\\].*$path_pattern"]
}

set predict0 [lane_macros fakeram_256x128 *u_predict_ram* 0]
set predict1 [lane_macros fakeram_256x128 *u_predict_ram* 1]
set integrator0 [lane_macros fakeregfile_64x64 *u_integrator* 0]
set integrator1 [lane_macros fakeregfile_64x64 *u_integrator* 1]
set comb [macros_of fakeram7_64x256 u_engine.*u_comb_ram*]
set history [macros_of fakeram_256x64 u_engine.*u_history_ram*]
set packet [macros_of fakeram_256x128 u_packetizer.*u_packet*]

set expected [dict create predict0 1 predict1 1 integrator0 4 integrator1 4 comb 1 history 8 packet 2]
dict for {group count} $expected {
    if {[llength [set $group]] != $count} {
        error "floorplan: $group has [llength [set $group]] macros, $count expected"
    }
}
if {[llength $macros] != 21} {
    error "floorplan: [llength $macros] macros in the netlist, 21 expected"
}

# CHANNELS
# A pin channel holds the hold buffers of its macros' inputs, with a halo
# on each side. Inputs tied to a constant need none.
set hold_master [$db findMaster $hold_buffer_cell]
set hold_cell_area [expr {[microns [$hold_master getWidth]] * [microns [$hold_master getHeight]]}]

proc hold_inputs {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            continue
        }
        set tied 0
        foreach driver [$net getITerms] {
            if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {[$net getSigType] in {POWER GROUND}} {
            set tied 1
        }
        if {!$tied} {
            incr count
        }
    }
    return $count
}

proc channel_width {insts} {
    global hold_buffers_per_input hold_cell_area hold_channel_fill macro_halo site_width
    set inputs 0
    foreach inst $insts {
        incr inputs [hold_inputs $inst]
    }
    set height [microns [[[lindex $insts 0] getMaster] getHeight]]
    set room [expr {$inputs * $hold_buffers_per_input * $hold_cell_area / ($height * $hold_channel_fill)}]
    set width [expr {2 * $macro_halo + $room}]
    set width [expr {ceil($width / $site_width) * $site_width}]
    puts [format "CHANNEL %s and %d more: %d inputs, %.2f um of hold room, channel %.2f um" \
        [[lindex $insts 0] getName] [expr {[llength $insts] - 1}] $inputs $room $width]
    return $width
}

proc macro_width {inst} {
    return [microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
    return [microns [[$inst getMaster] getHeight]]
}

# PLACEMENT
# The kit's SRAM pins sit on the west side in R0. Macros hang from the north
# edge (R0 pins west, MY pins east) or from the south edge (MX pins west,
# R180 pins east), so their pins never turn away from M4.
set placed {}
proc put {inst x edge pins} {
    global core_top core_bottom placed
    if {$edge eq "north"} {
        set y [expr {$core_top - [macro_height $inst]}]
        set orientation [expr {$pins eq "west" ? "R0" : "MY"}]
    } else {
        set y $core_bottom
        set orientation [expr {$pins eq "west" ? "MX" : "R180"}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    lappend placed [list $inst $edge]
    return [expr {$x + [macro_width $inst]}]
}

# A facing pair: west macro with pins east, east macro with pins west
proc put_pair {west east x edge} {
    set channel [channel_width [list $west $east]]
    set x [put $west $x $edge east]
    return [put $east [expr {$x + $channel}] $edge west]
}

set gap [expr {2 * $macro_halo}]

# Lanes in the west band: lane 0 north, lane 1 south, each with its
# integrator files as two facing pairs from the west edge.
set x_north $core_left
set x_south $core_left
foreach {west east} $integrator0 {
    set x_north [expr {[put_pair $west $east $x_north north] + $gap}]
}
foreach {west east} $integrator1 {
    set x_south [expr {[put_pair $west $east $x_south south] + $gap}]
}

# Predict banks face their lane's logic to the west, staggered in x so that
# the middle band between them stays open.
set x_north [expr {$x_north - $gap + [channel_width $predict0]}]
set predict0_right [put $predict0 $x_north north west]
set x_south [expr {max($x_south - $gap + [channel_width $predict1], $predict0_right + $gap)}]
set x_south [expr {[put $predict1 $x_south south west] + $gap}]

# Comb memory north of the lanes' outputs, pins east toward the engine. It
# stands over lane 1's predict bank only where the band between them keeps
# room for the lanes' outputs, else east of it.
set middle_band [expr {$core_height - [macro_height $predict1] - [macro_height $comb] - $gap}]
if {$middle_band >= $middle_band_min} {
    set x_comb [expr {$predict0_right + $gap}]
} else {
    set x_comb $x_south
}
set x_north [put $comb $x_comb north east]
set x_north [expr {$x_north + [channel_width $comb]}]

# History banks in two groups of four, north and south of the datapath
set x_history [expr {max($x_north, $x_south)}]
set x_north $x_history
set x_south $x_history
foreach {west east} [lrange $history 0 3] {
    set x_north [expr {[put_pair $west $east $x_north north] + $gap}]
}
foreach {west east} [lrange $history 4 7] {
    set x_south [expr {[put_pair $west $east $x_south south] + $gap}]
}

# Packet buffers as a facing pair at the south of the east band
set x_south [put_pair {*}$packet $x_south south]

# FIT
set east_band_left [expr {$core_right - $east_band_fraction * $core_width}]
set north_strip_bottom [expr {$core_top - $north_strip_depth}]
foreach item $placed {
    lassign $item inst edge
    set box [$inst getBBox]
    set left [expr {[microns [$box xMin]] - $macro_halo}]
    set right [expr {[microns [$box xMax]] + $macro_halo}]
    set top [expr {[microns [$box yMax]] + $macro_halo}]
    if {$right > $core_right + $macro_halo + 1e-6} {
        error "floorplan: [$inst getName] ends at $right um, beyond the core"
    }
    if {$right > $east_band_left && $top > $north_strip_bottom} {
        error "floorplan: [$inst getName] enters the north strip of the east band"
    }
    $inst setPlacementStatus FIRM
}
puts [format "EAST BAND from x = %.2f um, north strip above y = %.2f um" $east_band_left $north_strip_bottom]

# HALOS
# Recorded on each macro for the placer and the floorplan check; tapcell
# cuts the rows by the same margin.
set halo [dbu $macro_halo]
foreach inst $macros {
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# PINS
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# Free band of the west edge, between the integrator files
set west_low [expr {$core_bottom + [macro_height [lindex $integrator1 0]] + $macro_halo}]
set west_high [expr {$core_top - [macro_height [lindex $integrator0 0]] - $macro_halo}]
set west_middle [expr {($west_low + $west_high) / 2.0}]
set sample_pins [port_names {smp_* sample_clk sample_rst_n}]
set sample_span [expr {max(10.0, 0.2 * [llength $sample_pins])}]
set_io_pin_constraint -pin_names $sample_pins -group -order \
    -region [format "left:%.2f-%.2f" [expr {$west_middle - $sample_span / 2}] [expr {$west_middle + $sample_span / 2}]]
set_io_pin_constraint -pin_names [port_names {scan_*}] \
    -region [format "left:%.2f-%.2f" $west_low $west_high]

# Host pins east of the packet buffers
set south_left [expr {$x_south + $macro_halo}]
set_io_pin_constraint -pin_names [port_names $pins_south] \
    -region [format "bottom:%.2f-%.2f" $south_left $core_right]

# Stream pins at the north end of the east edge, in the upper half of the
# strip's depth, where the ECO revision moves the port to the north edge.
# From south to north:
# tready, tvalid, tlast, then the data from bit 0 up, so that each pin's
# distance from the corner keeps the order that the north edge gives them.
set stream_pins {m_axis_tready m_axis_tvalid m_axis_tlast}
for {set bit 0} {$bit < 128} {incr bit} {
    lappend stream_pins "m_axis_tdata\[$bit\]"
}
if {[lsort [port_names $pins_east]] ne [lsort $stream_pins]} {
    error "floorplan: the east pins are not the 131 stream pins"
}
set_io_pin_constraint -pin_names $stream_pins -group -order \
    -region [format "right:%.2f-%.2f" [expr {$core_top - $north_strip_depth / 2.0}] $core_top]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# REPORT
set core_box [$block getCoreArea]
set used [expr {100.0 * ($cell_area + $macro_area) / ([microns [$core_box dx]] * [microns [$core_box dy]])}]
puts [format "FLOORPLAN utilization %.1f%% (target %.0f%%), core %.2f x %.2f um" \
    $used [expr {100 * $core_utilization}] [microns [$core_box dx]] [microns [$core_box dy]]]
foreach item $placed {
    lassign $item inst edge
    set box [$inst getBBox]
    puts [format "MACRO %-55s %-6s %-5s at %8.3f %8.3f" [$inst getName] [$inst getOrient] $edge \
        [microns [$box xMin]] [microns [$box yMin]]]
}

write_def [file rootname $env(STAGE_RESULT)].def
write_db $env(STAGE_RESULT)
