# FLOORPLAN
# Starting utilization and width over height of the core
set core_utilization 0.53
set core_aspect 2.0
# The outline was frozen at RTL freeze (commit 973fab8): 648 rows and
# 6,480 sites, the core that these two gave that netlist, with an even row
# count so that the rails have whole periods of two rows. Later RTL keeps it.
set core_rows 648
set core_sites 6480
set core_margin 2.16
set site_name asap7sc7p5t
set macro_halo 2.0
# Least open height between macros that face each other across the core
set middle_band_min 20.0

# Hold room at each pin channel, counted in buffers per macro input
set hold_buffers_per_input 5
set hold_buffer_cell BUFx2_ASAP7_75t_L
# Share of a channel's rows that hold cells may fill
set hold_channel_fill 0.5

# East band and its north strip, kept free for the output-interface ECO
set east_band_fraction 0.22
set north_strip_depth 30.0

# TAPS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# PINS
set pins_west {smp_* sample_clk sample_rst_n scan_*}
set pins_south {h*}
set pins_east {m_axis_*}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# ROUTING
set signal_layer_bottom M2
set signal_layer_top M7

# SCAN
set scan_chains 16
set scan_chains_hclk 2
set scan_cell_map {DFFHQNx SDFHx}
# Hierarchy levels whose flops stay out of scan: synchronizer stages and the in-reset catcher
set scan_excluded_levels {u_*_sync u_*reset_catch}

# POWER GRID
set supply_volts 0.63
set drop_limit_pct 3.0
set rail_pitch 0.54
set strap_m5_pitch 1.08
set strap_m6_pitch 4.32
set strap_m7_pitch 8.64
set mesh_pitch 10.8
# Extraction values for M8 and M9, which the kit's wire values leave out
set mesh_resistance {M8 8.4e-3 M9 8.9e-3}

# PLACEMENT
set place_density 0.70
# Share of the stream port's corner region that its cells may fill
set port_region_fill 0.5
# Cells that synthesis bars stay barred in repair; hold buffers may use the
# HB delay cells
set repair_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* ICG* SDF*}
set repair_dont_use_except HB*
# From the tree on, HB1 is barred too, because hold repair strung it two and
# three deep on ends that one larger cell serves. Placement keeps it as a
# buffer: barred there, it changed the placement, and the tree built on that
# one put the stream port's registers 55 ps after the mean.
set tree_dont_use HB1xp67_*

# CLOCK TREE
# Slew in ps that the register tree's leaves aim at, at SS. Sign-off's limit
# is 60 ps at TT, where the routed tree reads about 20% less than this.
set tree_leaf_slew 55
# Leaf and drive buffers of each macro's clock pins
set macro_leaf_cell BUFx8_ASAP7_75t_L
set macro_drive_cell BUFx16f_ASAP7_75t_L
# Arrival in ps that each macro's leaf aims at against the registers' mean
# at SS, and the earliest it may take, on the tree's estimate. With leaves
# at 55 ps of slew the routed mean came 18 ps later than the estimate and the
# macros up to 39 ps earlier than theirs (trial int2), so they aim after the
# mean.
set macro_leaf_target 10.0
set macro_leaf_floor 0.0
# Leaves of the stream port's registers: registers on each and buffer. Port
# leaves aim at port_leaf_target against the sample domain's mean at the
# slow corner, never earlier than port_leaf_floor, in ps
set port_leaf_registers 10
set port_leaf_cell BUFx16f_ASAP7_75t_L
set port_leaf_target -10.0
set port_leaf_floor -25.0

# HOLD MARGINS
# Slack in ps that hold repair keeps at the fast corner on the extracted
# routed block, by class of end. Where the flow read under 20 ps, sign-off's
# fast corner read up to 7.7 ps less at scan inputs, 7.1 ps at the stream
# port's registers, 7.9 ps at other register inputs, 10.2 ps on paths from
# input ports and 10.9 ps at macro pins. Each margin is that figure plus
# 5 ps, rounded up, and one more at register inputs and macro pins, where
# ends up to 30 ps read 8.6 and 11.3 ps less. Run rel12 then read one register
# data input 10.1 ps below the flow's 14.4 ps (+4.3 ps at FF, a capture branch
# whose gated clock buffers sign-off read 10 ps slower), so register data
# inputs keep 10.1 plus 5, rounded up. Trial trial2 then read the stream
# port's data inputs from m_axis_tready at -2.5 ps at FF where the flow read
# +16.7 ps (sign-off's reference register 13 ps earlier, its capture leaves
# 8 ps later), so the stream port's ends keep 19.2 plus 5, rounded up, above
# the input ports' 16. The tree and global routes keep
# none: an end that only misses the margin there is left to the extraction,
# because a cell added early is never taken out.
set hold_margin_cts 0
set hold_margin_route 0
set hold_margin_eco_scan 13
set hold_margin_eco_stream 25
set hold_margin_eco_data 16
set hold_margin_eco_port 16
set hold_margin_eco_macro 17

# Setup margin in ps of the repair on the extracted routed block; the route
# stage keeps 5 on global routes
set setup_margin_eco 30

# POWER RECOVERY
# Setup slack in ps that the power recovery stage leaves on every path it
# slows. Sign-off read up to 23.5 ps less slack than the flow on port paths,
# and release 1.1 aims at 5 ps in sign-off, so the stage keeps the ECO
# repair's margin. Ends already under it keep the slack they had.
set power_setup_margin $setup_margin_eco
# Threshold swaps run in rounds; each round takes the cells with at least
# the margin and its guard, in ps, of slack through them
set power_swap_guards {60 20 5 0}
# Logic levels before an end within which changed cells are reverted first
# when a miss has none on its own path
set power_fanin_levels 8
