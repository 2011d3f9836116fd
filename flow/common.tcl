source [file join [file dirname [info script]] settings.tcl]

# VIEWS
read_lef $env(TECH_LEF)
foreach lef [concat $env(STD_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
foreach library [concat $env(STD_LIBS) $env(DRIVER_LIB) $env(MACRO_LIBS)] {
    read_liberty $library
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Wire values of the kit, for estimates before extraction
proc set_wire_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::signal_layer_bottom-$::signal_layer_top
}
