# dpd_tile release 1.2 sign-off configuration (spare cells)
include = ["signoff/dpd_tile.limits.toml", "signoff/dpd_tile_spare.frozen.toml"]
design = "designs/dpd_tile.json"

# Release 1.0's netlist, and the routed tile with its spares
[files]
synth = "build/dpd_tile/results/asap7/dpd_tile/base/1_2_yosys.v"
odb = "build/dpd_tile_spare/results/asap7/dpd_tile/base/6_final.odb"
gds = "build/dpd_tile_spare/results/asap7/dpd_tile/base/6_final.gds"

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

# The clock gate check binds into every tile, which the design's own bench may
# not do, so it runs as a bench of its own with the runs that stop, reload and
# reset the tiles.
[[extra_bench]]
top = "dpd_top_tb"
files = ["rtl/dpd_sync.sv", "rtl/dpd_sram_pattern.sv", "rtl/dpd_sram_kernel.sv", "rtl/dpd_seq.sv",
         "rtl/dpd_kstore.sv", "rtl/dpd_trig.sv", "rtl/dpd_regs.sv", "rtl/dpd_top.sv",
         "tb/dpd_tb_if.sv", "tb/dpd_tb_pkg.sv", "tb/dpd_tb_host.sv", "tb/dpd_top_tb.sv",
         "tb/dpd_tb_gate.sv"]
plusargs = ["+test=workload +gates", "+test=kernels +gates", "+test=startstop +gates",
            "+test=resets +seed=1 +gates"]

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

# frozen table and goals, written by the spare stage from its records
[[rebuilt]]
committed = "signoff/dpd_tile_spare.frozen.toml"
built = "build/dpd_tile_spare/frozen.toml"
