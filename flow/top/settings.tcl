# fxs_top layout settings by stage, in the keys of the partition's settings

# Routing
set floorplan(routing.min_layer) M2
set floorplan(routing.max_layer) M7
set floorplan(routing.clock_min_layer) M4

# Scan
# The top's flops form one chain for each clock, after the partitions' 32 chains.
set floorplan(scan.chains) {clk 32 reg_clk 33}
set floorplan(scan.exclude) {{*sync_stage[0]*}}
# Flops are visited in columns of this width, turning at the end of each.
set floorplan(scan.column_um) 8.64

# Placement
# Each column's registers stand in a band along its partition's spine-side pins, this high
# and reaching this far beyond the outermost pins.
set floorplan(placement.band_um) 8.64
set floorplan(placement.band_reach_um) 3.0
set floorplan(placement.lane_width_um) 25.92
set floorplan(placement.crossbar_width_um) 34.56
set floorplan(placement.control_width_um) 25.92
set floorplan(placement.reset_buffer) BUFx12f_ASAP7_75t_R
set floorplan(placement.port_buffer) BUFx4_ASAP7_75t_R
set floorplan(placement.density) 0.5

# Clock tree
set floorplan(clock.buffers) {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set floorplan(clock.root_buffer) BUFx12f_ASAP7_75t_L
set floorplan(clock.max_skew_ps) 30
# Longest wire between two cells of the tree, about the spacing of the trunk's repeaters
set floorplan(clock.buffer_distance_um) 120
set floorplan(clock.wire_layer) M5
# The lane gates take their clock this many levels above their place in the balanced tree.
set floorplan(clock.lane_gate_levels) 1
# The MAC credit registers take theirs this many levels higher, behind a buffer of their own.
set floorplan(clock.credit_register_levels) 1
set floorplan(clock.credit_buffer) BUFx12f_ASAP7_75t_L
set floorplan(clock.credit_band_um) 48
# Where the port registers stand against the mean arrival of the top's registers: the lanes
# early for the hold of the MAC inputs, the credit registers early for the MAC outputs
set floorplan(clock.lane_offset_ps) -20
set floorplan(clock.credit_offset_ps) -15
# How far a PCS enable may stand from the mean before it takes its clock a level up
set floorplan(clock.enable_tolerance_ps) 35
# How much later the gated registers of the far columns come than those of the near ones
set floorplan(clock.far_column_lag_ps) 45
# The buffers that drive the partitions' clock pins
set floorplan(clock.partition_driver) BUFx12f_ASAP7_75t_L
# The partitions' own trunk: its cells, and the feed buffers between the clk pin and its centre
set floorplan(clock.trunk_buffer) BUFx12f_ASAP7_75t_L
set floorplan(clock.trunk_feed_x_um) {100 185}
# How far the top's registers come after the partitions' flops, and the buffers that set it
set floorplan(clock.partition_lead_ps) 45
set floorplan(clock.balance_tolerance_ps) 13
set floorplan(clock.delay_buffer) BUFx4_ASAP7_75t_L

# Repair
# Percent of area that 1% of the period is worth in repairs
set floorplan(repair.area_per_period) 20
set floorplan(repair.setup_margin_ps) 5
set floorplan(repair.hold_margin_ps) 10
# The routed repair pads hold to 15 ps. On the 501 um die the layout's extraction read the
# clock branch to columns 1 and 5 up to 11 ps faster than sign-off's extraction does, so a scan
# hop into column 5 that the layout held at +8.5 ps missed by 2.8 ps in sign-off (run record
# Partition outline at 54%).
set floorplan(repair.routed_hold_margin_ps) 15
# Fill after the routed repair cost up to 6 ps of setup.
set floorplan(repair.routed_setup_margin_ps) 10

# Routing stages
set floorplan(route.layer_adjustment) 0.1
set floorplan(route.setup_miss_limit_ps) 30
set floorplan(route.fill_cells) {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
