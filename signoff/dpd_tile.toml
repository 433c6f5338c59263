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

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after floorplan and the chains are stitched after placement, and scan_en is 0 in functional mode"

# Port budgets of the tile, derived in the plan from the channel, the
# neighbour skew and the top's DAC port budget. Named entries come first.
[[timing.port]]
name = "dac_code*"
output_ns = [0.0, 0.39]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.04, 0.456]
output_ns = [0.0, 0.456]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.04, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3
