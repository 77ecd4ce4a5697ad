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

# Clocks and test pins on the west edge: 40% of the core period, which is 10 ns in shift.
[[timing.port]]
name = ["clk", "reg_clk", "scan_*", "test_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.3764]
output_ns = [0.0, 0.3764]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["clk", "reg_clk", "scan_*", "test_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Resets are asserted asynchronously and released through the reset synchronizers, so they
# arrive with the clock and keep a bound of one period to every synchronizer.
[[timing.port]]
name = ["rst_n", "reg_rst_n"]
input_ns = [0.0, 0.0]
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

# The reset synchronizer's flop runs as an edge register, because the simulator evaluates
# the kit's table model at once and would release the three stages at one edge.
[sim]
models = ["tb/models/asap7_reset_flop.sv"]

# Power of the peak workload at the typical corner, fed at the bumps, over the workload's
# measured window, in which every PHY runs at full rate with a switch pending
[power]
mode = "func"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Committed hand-off views, which must equal the ones rebuilt from the routed databases
[[rebuilt]]
committed = "views/fxs_top.lef"
built = "build/handoff/fxs_top/fxs_top.lef"

[[rebuilt]]
committed = "views/fxs_top_*.lib"
built = "build/handoff/fxs_top/fxs_top_*.lib"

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

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.reset_stage[*].u_flop", "u_reg_reset_sync.reset_stage[*].u_flop"]
reason = "rst_n is asserted asynchronously and released through the spine's reset synchronizer of three stages on clk, and with reg_rst_n through that of reg_clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.reset_stage[*].u_flop"]
reason = "reg_rst_n is asserted asynchronously and released through the register port's reset synchronizer of three stages on reg_clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_phy*.rst_n"]
reason = "each partition releases rst_n through its own reset synchronizer of three stages, which the partition's own sign-off checks"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.acknowledge"]
reason = "the register request crosses to clk and its acknowledge back to reg_clk through synchronizers of two stages"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_addr", "u_reg_port.held_write", "u_reg_port.held_wdata", "u_reg_port.read_data"]
to = ["u_reg_port.access_addr", "u_reg_port.access_write", "u_reg_port.access_wdata", "u_reg_port.reg_rdata"]
reason = "address, write data and read data are held steady from the request until its acknowledge, and are taken only when the synchronized request or acknowledge says so"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_phy*.scan_in"]
modes = ["func", "mbist"]
reason = "the partitions' chains shift only in shift mode; in these modes scan_en is 0, so scan_in is static"
