include = "signoff/fxs_top.limits.toml"
design = "design.json"

[files]
synth = "build/top/synth/fxs_top.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "fxs_phy"
lef = "build/phy/views/fxs_phy.lef"
gds = "build/phy/final.gds"
lib = { slow = "build/phy/views/fxs_phy_slow.lib", typical = "build/phy/views/fxs_phy_typical.lib", fast = "build/phy/views/fxs_phy_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/fxs_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fxs_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fxs_top.sdc"]

# Clocks, resets and test pins on the west edge.
[[timing.port]]
name = ["clk", "reg_clk", "rst_n", "reg_rst_n", "scan_*", "test_*"]
input_ns = [0.0, 0.3764]
output_ns = [0.0, 0.3764]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Functional ports during scan shift keep their functional budgets.
[[timing.port]]
name = ["mac_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["pcs_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["reg_req", "reg_ack", "reg_write", "reg_addr", "reg_wdata", "reg_rdata"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

# The project's own checks, each seen to fail on a planted fault.
[[fault]]
patch = "tests/faults/reader_bank_mapping.patch"
fails = "bench:run/verilator+rand+reset+2,verilator+seed+23,test=switch"

[[fault]]
patch = "tests/faults/write_queue_depth.patch"
fails = "bench:run/verilator+rand+reset+2,verilator+seed+29,test=queue"

[[fault]]
patch = "tests/faults/crc_polynomial.patch"
fails = "bench:run/verilator+rand+reset+2,verilator+seed+26,test=period"
