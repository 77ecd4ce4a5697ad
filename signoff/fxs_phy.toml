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

# PCS side: the top's budget plus its one edge cell.
[[timing.port]]
name = ["pcs_*"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"
