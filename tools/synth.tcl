set top $env(TOP)
set out_dir $env(SYNTH_DIR)
file mkdir $out_dir

# LIBRARIES
# The first file sets the units (ps, fF); macros come last.
foreach library [concat $env(STD_LIBS) $env(DRIVER_LIB) $env(MACRO_LIBS)] {
    read_liberty $library
}
foreach lef $env(LEFS) {
    read_lef $lef
}

# CELLS
# Every plain flop must be a DFFHQN, which has a scan twin (SDFH) for the
# later swap, so DFFHQx4, falling-edge flops and latches are barred. The
# asynchronous flop stays for the reset synchronizers, the in-reset catcher
# and the host port's flops that a fabric reset clears at once.
# Scan flops come with the swap, and clock gates only where the RTL places them.
set barred {
    *_ASAP7_75t_R
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DHL* DLL*
    SDF* ICG*
}
set_dont_use $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS
# Registers stay as written, also constant and equal ones, until the outline
# is frozen, so that the RTL check of sign-off can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# Modules are kept only to name the cells by unit; logic still crosses them.
set_keep_hierarchy -all -across

# DESIGN
read_rtl -top $top {*}$env(RTL_FILES)
set_thread_count $env(THREADS)
read_sdc -read_dir /opt/signoff $env(SDC)

# Clock gates stay even where an enable is constant
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# SYNTHESIS
synthesize -stages $out_dir/stages

# RESULTS
write_netlist -flat -paths $out_dir/$top.v
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_checks -path_count 5000 -format end > $out_dir/endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_self_check > $out_dir/self_check.txt
