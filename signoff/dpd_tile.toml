# dpd_tile sign-off configuration
include = "signoff/dpd_tile.limits.toml"
design = "designs/dpd_tile.json"

[files]
synth = "build/dpd_tile/results/asap7/dpd_tile/base/1_2_yosys.v"
odb = "build/dpd_tile/results/asap7/dpd_tile/base/6_final.odb"
gds = "build/dpd_tile/results/asap7/dpd_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpd_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_tile.shift.sdc"]

# top-level SRAMs, which the tile's bench simulates around it
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]
