# Partition fxs_phy: one 100G FlexE PHY, placed eight times in fxs_top.

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 24,000 cells.
cells = 48000

# Core clock. Scan shift runs the same port at 100 MHz.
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

# 3% per rail at 1.25 times peak power is 2.4% at peak; the partition's share.
[limits]
ir_drop_pct = 0.4

# Partitions route on M1 to M6; the top owns M7 and above.
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The SRAM model is abstract: each bank counts as 2.0 mW at peak.
[power.macro_mw]
fakeregfile_128x64 = 2.0

# Outline at 54% utilization of the routed partition: 112.32 x 112.32 um.
[[goal]]
figure = "die_area_um2"
max = 12616
