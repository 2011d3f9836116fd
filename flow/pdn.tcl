source [file join [file dirname [info script]] common.tcl]

read_db $env(STAGE_INPUT)
set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_swap.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# CORE GRID
# M1 and M2 rails, M5 and M6 straps, sparse M7 straps for the via stacks,
# and an M8/M9 mesh whose M9 straps are the block's supply pins. The pitches
# come from the drop analysis that the placement stage runs: the lower layers
# and the mesh pitch set most of the drop, so M2 rails, M5 straps every
# 1.08 um and a 10.8 um mesh keep it within two thirds of the 3% limit.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_m5_pitch -offset 0.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_m6_pitch -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $strap_m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Via arrays at the kit's own pitch break the deck's cut spacing above M6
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
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ROUTING LAYERS
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

write_def [file rootname $env(STAGE_RESULT)].def
write_db $env(STAGE_RESULT)
