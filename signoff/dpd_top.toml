# dpd_top sign-off configuration
include = "signoff/dpd_top.limits.toml"
design = "designs/dpd_top.json"

[files]
synth = "build/dpd_top/results/asap7/dpd_top/base/1_2_yosys.v"
odb = "build/dpd_top/results/asap7/dpd_top/base/6_final.odb"
gds = "build/dpd_top/results/asap7/dpd_top/base/6_final.gds"

# pattern SRAMs
[[macro]]
name = "fakeram_256x64"

# kernel SRAMs: the kit ships an empty stub, so the project's model stands in
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# filter tiles
[[macro]]
name = "dpd_tile"
lef = "build/dpd_tile/views/dpd_tile.lef"
gds = "build/dpd_tile/results/asap7/dpd_tile/base/6_final.gds"
lib = { slow = "build/dpd_tile/views/dpd_tile_slow.lib", fast = "build/dpd_tile/views/dpd_tile_fast.lib", typical = "build/dpd_tile/views/dpd_tile_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/dpd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_top.shift.sdc"]
