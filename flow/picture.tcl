read_lef $env(TECH_LEF)
foreach lef [concat $env(STD_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(STAGE_INPUT)

# The supply mesh and its pins would hide the cells; this session only draws
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
        }
    }
}
save_image -resolution 0.25 $env(STAGE_RESULT)
