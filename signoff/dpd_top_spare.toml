# dpd_top release 1.2 sign-off configuration (spare cells)
include = ["signoff/dpd_top.limits.toml", "signoff/dpd_top.power.toml", "signoff/dpd_top_spare.frozen.toml"]
design = "designs/dpd_top_burst.json"
# The top holds eight hardened tiles of 45,000 cells each in its GDS, so its
# decks and flat reads take longer than the tools' default time-outs allow.
patience = 3

# Release 1.1's sources, and the build folders of the top and the tile with spares
[vars]
eco_source = "build/eco/src"
top_build = "build/dpd_top_spare"
tile_build = "build/dpd_tile_spare"
release_build = "build/dpd_top"

[files]
synth = "build/eco/synth/results/asap7/dpd_top/base/1_2_yosys.v"
odb = "$top_build/results/asap7/dpd_top/base/6_final.odb"
gds = "$top_build/results/asap7/dpd_top/base/6_final.gds"

# pattern SRAMs
[[macro]]
name = "fakeram_256x64"

# kernel SRAMs: the kit ships an empty stub, so the project's model stands in
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# filter tiles with their spares, as written by the spare views step
[[macro]]
name = "dpd_tile"
lef = "$top_build/views/dpd_tile.lef"
gds = "$tile_build/results/asap7/dpd_tile/base/6_final.gds"
lib = { slow = "$top_build/views/dpd_tile_slow.lib", typical = "$top_build/views/dpd_tile_typical.lib", fast = "$top_build/views/dpd_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["$eco_source/constraints/dpd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["$eco_source/constraints/dpd_top.shift.sdc"]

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

# frozen table and goals, written by the spare stage from its records
[[rebuilt]]
committed = "signoff/dpd_top_spare.frozen.toml"
built = "$top_build/frozen.toml"

# bump sites, written by the flow from the top's grid
[[rebuilt]]
committed = "signoff/dpd_top.power.toml"
built = "$release_build/power_sources.toml"

# core refusal arms that no write reaches
[[coverage.exclude]]
module = "dpd_regs"
text = ["default: begin", "end else if (request_write && request_kernel != '0) begin"]
reason = "the port refuses writes to ID, STATUS and unmapped addresses itself, so no such write is sent to the core"

# Read data bits that every register holds at 0: reserved bits, the zero bits
# of ID (0x4450_02NN), and the memory windows, which read 0 (interface
# document, register map and memory windows). Synthesis ties them low.
[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]",
         "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]",
         "apb_prdata[25]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]"]
reason = "bits that read 0 in every register and window: reserved bits, the zero bits of ID, and the windows, which read 0"

# The port takes each transfer's setup phase from apb_psel in its idle state
# and ends the access phase with its registered apb_pready; in APB3 the
# access phase always follows the setup phase, so apb_penable adds nothing
# that the port needs. The bench's APB driver drives it as the protocol does.
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the port's state machine tracks the setup and access phases from apb_psel and its own apb_pready"

# Clock-domain crossings of the register port: a request toggle into the core
# and an answer toggle back, each through a two-flop synchroniser, with the
# request and the answer held while the other side reads them. A register
# reset clears the held request without an answer, after the core's last
# SRAM write as long as clk runs at most a third of the reg_clk period
# (plan, Clocks, resets and gating; interface document, Ports, Transfers
# between the clocks and Resets).
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_toggle", "u_regs.answer_toggle"]
reason = "the register port's request and answer toggles, each into a two-flop synchroniser of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.kernel_data", "u_regs.request_address", "u_regs.request_data", "u_regs.request_write"]
reason = "held by the register domain from its request toggle until the answer has crossed back, or under a register reset until after the core's last SRAM write while clk runs at most a third of the reg_clk period; the core uses them while its synchronised request toggle differs from its answer toggle, and for the SRAM write one clk edge after the two match"

[[crossing]]
scheme = "qualified"
from = ["u_regs.answer_data", "u_regs.answer_error"]
reason = "held by the core from its answer toggle until the next request; the port reads them when the synchronised answer toggle meets its request toggle"

# Each raw reset enters only two-flop synchronisers, one in each domain,
# whose outputs are the synchronous resets of that domain.
[[crossing]]
scheme = "reset"
from = ["reg_rst_n", "rst_n"]
modes = ["func"]
reason = "reg_rst_n and rst_n enter only the reset synchronisers of both domains"
