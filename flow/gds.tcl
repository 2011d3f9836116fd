source [file join [file dirname [info script]] settings.tcl]

read_db $env(STAGE_INPUT)
set block [ord::get_db_block]
set stage_dir $env(STAGE_DIR)
set base [file rootname $env(STAGE_RESULT)]

# FILL
# Every gap in the rows gets a filler, so that the wells and rails run
# through; taps stay where the floorplan put them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement

# SUPPLY
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# FINAL DATABASE
write_db $base.odb
write_def $base.def
write_verilog $base.v

set cells 0
set fillers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        incr fillers
    } elseif {![$master isBlock]} {
        incr cells
    }
}
puts "FINAL $cells cells and $fillers fillers"
report_design_area

# GDS
# KLayout streams the DEF with the kit's cell layouts. The kit ships no
# layout for its fakeram and fakeregfile macros, so their cells stay empty
# and the checks take them as black boxes.
set cell_gds [glob $env(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_*.gds $env(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_*.gds]
exec klayout -zz \
    -rd def=$base.def \
    -rd technology=$env(PLATFORM_DIR)/KLayout/asap7.lyt \
    -rd lefs=[join [concat $env(TECH_LEF) $env(STD_LEFS) $env(MACRO_LEFS)]] \
    -rd gds=[join $cell_gds] \
    -rd allow_empty=fake.* \
    -rd top=$env(TOP) \
    -rd out=$base.gds \
    -r [file join [file dirname [info script]] gds_merge.py] >@ stdout 2>@ stderr

# PICTURE
# The router draws no picture, so OpenROAD renders the final DEF.
exec env QT_QPA_PLATFORM=offscreen STAGE_INPUT=$base.def STAGE_RESULT=[file join $stage_dir final.png] \
    openroad -exit -no_splash [file join [file dirname [info script]] picture.tcl] \
    > [file join $stage_dir picture.log] 2>@ stderr
