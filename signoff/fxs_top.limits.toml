# Top fxs_top: crossbar, credit aggregation, group timer and register port, with eight fxs_phy placements.

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 16,000 cells of the top's own logic.
cells = 32000

# Clocks. The first entry that matches binds, so the shift entry comes first.
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# MAC lanes: client blocks in, credits out. The MACs sit across the die.
[[timing.port]]
name = ["mac_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# PCS lanes: blocks out, ready in. The PCS is adjacent.
[[timing.port]]
name = ["pcs_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Register port on reg_clk.
[[timing.port]]
name = ["reg_req", "reg_ack", "reg_write", "reg_addr", "reg_wdata", "reg_rdata"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# 3% per rail at 1.25 times peak power is 2.4% at peak; the top's share, bumps to partition pins.
[limits]
ir_drop_pct = 2.0

# M8 and M9 carry power only.
[routing]
top_layer = "M7"

# Each PHY accepts two blocks per cycle.
[[goal]]
figure = "bench_phy_blocks_per_cycle"
min = 1.99

# Outline of the routed partition at 54% utilization: 501.12 x 336.96 um, eight partitions of
# 112.32 x 112.32 um in two rows of four, channels of 10.368 um and the spine of 95.04 um.
[[goal]]
figure = "die_area_um2"
max = 168858
