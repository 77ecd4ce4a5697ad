include = "signoff/fxs_phy.limits.toml"
design = "designs/fxs_phy.json"

[files]
synth = "build/phy/synth/fxs_phy.v"
def = "build/phy/final.def"
gds = "build/phy/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/fxs_phy.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fxs_phy.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fxs_phy.sdc"]

# Spine side of the partition: 40% of the period on each side.
[[timing.port]]
name = ["clk", "rst_n", "in_*", "cr_*", "cfg_*", "grp_*", "mbist_*", "test_*", "scan_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.3764]
output_ns = [0.0, 0.3764]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["clk", "rst_n", "in_*", "cr_*", "cfg_*", "grp_*", "mbist_*", "test_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# PCS side: the top's budget plus its one edge cell, kept in shift as every functional port is.
[[timing.port]]
name = ["pcs_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["pcs_*"]
modes = ["shift"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Committed hand-off views, which must equal the ones rebuilt from the routed database
[[rebuilt]]
committed = "views/fxs_phy.lef"
built = "build/handoff/fxs_phy/fxs_phy.lef"

[[rebuilt]]
committed = "views/fxs_phy_*.lib"
built = "build/handoff/fxs_phy/fxs_phy_*.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

# The reset synchronizer's flop runs as an edge register, because the simulator evaluates
# the kit's table model at once and would release the three stages at one edge.
[sim]
models = ["tb/models/asap7_reset_flop.sv"]

# Power of the peak workload at the typical corner, fed over the M6 supply pins, over the
# workload's measured window, in which every PHY runs at full rate with a switch pending
[power]
mode = "func"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# The core reset of the partition
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.reset_stage[*].u_flop"]
reason = "rst_n is asserted asynchronously and released through the partition's reset synchronizer of three stages"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]",
  "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "test_mode"]
reason = "the partition's registers are at most 20 bits wide on the 32-bit register bus, and its clock gates take their test enable from scan_en, so these inputs pass through the port and reach no logic"
