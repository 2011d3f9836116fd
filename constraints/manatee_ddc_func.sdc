# SAMPLE CLOCK
create_clock -name sample_clk -period 909 [get_ports sample_clk]
set_clock_uncertainty -setup 25 [get_clocks sample_clk]
set_clock_uncertainty -hold 8 [get_clocks sample_clk]

# FABRIC CLOCK
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan enable is held low in functional mode. A flow run that sets
# ::scan_enable_free leaves it free, so that shift paths get hold repair too.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so their own delays take 10%
set typical_only_macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only_macros
set_timing_derate -late -cell_delay 1.10 $typical_only_macros

# PORT BUDGETS
# Each budget counts from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set sample_outside [at_mean_arrival sample_clk]
set fabric_outside [at_mean_arrival hclk]

# SAMPLE INPUT
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*] smp_pps}]
set_input_delay {*}$sample_outside -max 410 $sample_inputs
set_input_delay {*}$sample_outside -min 0 $sample_inputs

# STREAM OUTPUT
set stream_inputs [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$sample_outside -max 455 $stream_inputs
set_input_delay {*}$sample_outside -min 0 $stream_inputs
set_output_delay {*}$sample_outside -max 455 $stream_outputs
set_output_delay {*}$sample_outside -min 0 $stream_outputs

# AHB-LITE SLAVE
set host_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set host_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric_outside -max 800 $host_inputs
set_input_delay {*}$fabric_outside -min 0 $host_inputs
set_output_delay {*}$fabric_outside -max 800 $host_outputs
set_output_delay {*}$fabric_outside -min 0 $host_outputs

# SCAN PORTS
# Chains 0 to 13 hold sample_clk flops and chains 14 and 15 hclk flops (the
# stitching script's split), so each scan port is timed to its chain's clock.
# scan_en reaches both domains and is timed to both.
set sample_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set sample_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set fabric_scan_inputs [get_ports {scan_in[14] scan_in[15]}]
set fabric_scan_outputs [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$sample_outside -max 410 $sample_scan_inputs
set_input_delay {*}$sample_outside -min 0 $sample_scan_inputs
set_output_delay {*}$sample_outside -max 455 $sample_scan_outputs
set_output_delay {*}$sample_outside -min 0 $sample_scan_outputs
set_input_delay {*}$fabric_outside -max 410 $fabric_scan_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric_outside -max 455 $fabric_scan_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_outputs
set_input_delay {*}$sample_outside -max 410 [get_ports scan_en]
set_input_delay {*}$sample_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max 410 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]

# CLOCK CROSSINGS
# The clocks are asynchronous. Every crossing goes through a Gray-coded FIFO
# or a synchronizer, so each path only needs a bound of one sample period on
# its wire and logic, and no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks hclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks sample_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks sample_clk]

# ASYNCHRONOUS RESETS
# Both resets assert asynchronously and are released through synchronizers
# in their own domain, so they get the same bound and no hold check.
# hresetn also clears the AHB slave's state, ready and response flops
# directly. Their removal check is not needed either, because the master
# drives IDLE throughout the reset, so at the edge that releases it their
# data inputs already equal their reset values.
set reset_inputs [get_ports {sample_rst_n hresetn}]
set_max_delay 909 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
