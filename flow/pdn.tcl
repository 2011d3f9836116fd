source [file join [file dirname [info script]] common.tcl]

read_db $env(STAGE_INPUT)
set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_swap.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# CURRENT
# Macro power from the specification's estimates, cell power from the flop
# count; both are estimates until the power check of sign-off.
set macro_mw 0.0
set flops 0
set limits [read [open $env(SIGNOFF_LIMITS)]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {![regexp "\n[$master getName] = (\[0-9.\]+)" $limits -> each]} {
            error "pdn: no power estimate for [$master getName]"
        }
        set macro_mw [expr {$macro_mw + $each}]
    } elseif {[$master isSequential]} {
        incr flops
    }
}
set cell_mw [expr {$flops * $cell_power_per_flop_uw / 1000.0}]
set core [$block getCoreArea]
set core_um2 [expr {[microns [$core dx]] * [microns [$core dy]]}]
set current [expr {($macro_mw + $cell_mw) / 1000.0 / $supply_volts}]
set density [expr {$current / $core_um2}]
set budget_mv [expr {$supply_volts * $drop_limit_pct * 10.0}]
puts [format "PDN macros %.1f mW, %d flops %.1f mW, %.1f mA over %.0f um2, drop limit %.1f mV" \
    $macro_mw $flops $cell_mw [expr {1000 * $current}] $core_um2 $budget_mv]

# STRAPS
# Sheet resistance (ohm a square) from the kit's wire values; a strap of
# pitch p fed every s by the layer above drops J p (rs / w) s^2 / 8 at its
# middle. Rails, M5 and M6 keep the kit's usual sizes; the sparse M7 straps
# and the M8/M9 mesh take the widest pitches that hold the estimate within
# its share of the limit.
set sheet [dict create M1 1.27 M5 0.46 M6 0.38 M7 0.40 M8 0.34 M9 0.36]
set rail_pitch 0.54
set m5 [dict create width 0.12 pitch 2.16]
set m6 [dict create width 0.288 pitch 4.32]
set m7_width 0.544
set mesh_width 1.6

proc strap_drop {layer width pitch feed} {
    return [expr {$::density * $pitch * [dict get $::sheet $layer] / $width * $feed * $feed / 8.0 * 1000.0}]
}

set chosen {}
foreach mesh_pitch {60.0 48.0 40.0 32.0 24.0 16.0} {
    foreach m7_pitch {21.6 17.28 12.96 8.64} {
        set drop [expr {
            [strap_drop M1 0.018 $rail_pitch [dict get $m5 pitch]] +
            [strap_drop M5 [dict get $m5 width] [dict get $m5 pitch] [dict get $m6 pitch]] +
            [strap_drop M6 [dict get $m6 width] [dict get $m6 pitch] $m7_pitch] +
            [strap_drop M7 $m7_width $m7_pitch $mesh_pitch] +
            [strap_drop M8 $mesh_width $mesh_pitch $mesh_pitch]}]
        if {$drop <= $drop_design_share * $budget_mv} {
            set chosen [list $mesh_pitch $m7_pitch $drop]
            break
        }
    }
    if {$chosen ne {}} {
        break
    }
}
if {$chosen eq {}} {
    error "pdn: no grid in the table holds the drop estimate"
}
lassign $chosen mesh_pitch m7_pitch drop
puts [format "PDN straps M5 %.2f, M6 %.2f, M7 %.2f, M8/M9 %.1f um apart, estimated drop %.2f mV" \
    [dict get $m5 pitch] [dict get $m6 pitch] $m7_pitch $mesh_pitch $drop]

# CORE GRID
# The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5 width] -spacing 0.072 \
    -pitch [dict get $m5 pitch] -offset 1.5
add_pdn_stripe -grid core -layer M6 -width [dict get $m6 width] -spacing 0.096 \
    -pitch [dict get $m6 pitch] -offset 1.504
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.544 -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 1.6 -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 1.6 -pitch $mesh_pitch -offset 4.0
# Via arrays at the kit's own pitch break the deck's cut spacing above M6
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# M5 straps across each macro's M4 supply pins, joined to the M6 straps.
# The core grid stops half a halo from the macro, so the rails at the edge
# of the cut rows keep their vias.
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] -voltage_domains CORE \
    -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_stripe -grid macros -layer M5 -width [dict get $m5 width] -spacing 0.072 \
    -pitch [dict get $m5 pitch] -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ROUTING LAYERS
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

write_def [file rootname $env(STAGE_RESULT)].def
write_db $env(STAGE_RESULT)
