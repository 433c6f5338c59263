# dpd_top sign-off configuration
include = ["signoff/dpd_top.limits.toml", "signoff/dpd_top.power.toml"]
design = "designs/dpd_top.json"
# The top holds eight hardened tiles of 45,000 cells each in its GDS, so its
# decks and flat reads take longer than the tools' default time-outs allow.
patience = 3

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

# filter tiles, as written by the top's view step
[[macro]]
name = "dpd_tile"
lef = "build/dpd_top/views/dpd_tile.lef"
gds = "build/dpd_tile/results/asap7/dpd_tile/base/6_final.gds"
lib = { slow = "build/dpd_top/views/dpd_tile_slow.lib", typical = "build/dpd_top/views/dpd_tile_typical.lib", fast = "build/dpd_top/views/dpd_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/dpd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_top.shift.sdc"]

# scan and shift-mode budgets, which the specification leaves to the block
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.22]
output_ns = [0.0, 0.22]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Functional ports only matter in capture, so shift holds them to a floor.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in placement, and scan_en is 0 in functional mode"

# bump sites, written by the flow from the top's grid
[[rebuilt]]
committed = "signoff/dpd_top.power.toml"
built = "build/dpd_top/power_sources.toml"

# core refusal arms that no write reaches
[[coverage.exclude]]
module = "dpd_regs"
text = ["default: begin", "end else if (request_write && request_kernel != '0) begin"]
reason = "the port refuses writes to ID, STATUS and unmapped addresses itself, so no such write is sent to the core"
