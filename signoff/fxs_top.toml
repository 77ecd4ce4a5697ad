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
