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
