# snowfinch-dpd

snowfinch-dpd is the PAM4 Volterra predistorter of one stress channel of a
BERT pattern-generator ASIC, on ASAP7 at 1.125 GHz. Every core cycle it
reads 96 PAM4 symbols from a pattern SRAM and drives 96 unsigned 8-bit DAC
codes (108 GBd) on a registered bus with a fixed latency of 16 cycles. Eight
hardened filter tiles (`dpd_tile`, 12 phases each) stand in one east-west
row, and the top (`dpd_top`) holds six pattern SRAMs, two kernel SRAMs, the
sequencer, the kernel store, the triggers and markers and an APB3 register
port at the west end.

![routed dpd_top, run p10: pattern and kernel SRAMs at the west, eight tiles](runs/layout_top_p10.png)

The routed tile of run t12 (66.6 x 195.8 um, north up) is in
`runs/layout_tile_t12.png`: the column of M5 wires at the west carries the
window and kernel bits from the input column to the twelve phase stripes.

**Status: both levels pass `signoff`; the top still misses one own check.**
The tile (run t12, RTL of `9a79964`) ends its full `signoff` run with
**SIGNOFF PASS** (run s7). The top has a whole `signoff` run on the layout
of run p6 (run s10, `drc` included): SIGNOFF OPEN, 26 checks passed and four
misses open. Run p10, with the fixes of those misses, ends its whole
`signoff` run (s13, `drc` included) with **SIGNOFF PASS dpd_top**, and
`signoff/pending` is empty. The project's own flat timing across the
hierarchy misses on p10 (setup -4.8 ps, hold -26.1 ps at the fast corner,
at the top's ports and tile 0's inputs), where p6 had passed it; it is
listed as open below.

## Targets against results

Each figure names its run (see `runs/README.rst`) and the commit it came
from. Tile figures come from run t12 (RTL of `9a79964`, flow of `75575ce`),
top figures from run p10 (flow of `1c84234`) unless stated; sign-off figures
are at the slow corner (SS) with extracted parasitics unless stated.

| target | specification | result | run, commit |
|---|---|---|---|
| throughput | 96 symbols per cycle | 96 | bench workload run in s7 and s13 |
| latency, SRAM address to DAC code | at most 18 cycles | 16 | bench workload run in s7 and s13 |
| core clock, tile, setup | 889 ps at SS with OCV | met: +1.4 ps | s7 on t12 |
| core clock, tile, hold | no violation at any corner | met: +10.1 ps | s7 on t12 |
| slew, tile | Liberty limit, 320 ps | met | s7 on t12 |
| core clock, top, setup and hold | 889 ps at SS with OCV; no hold violation | met: setup +36.2 ps (SS), hold +3.9 ps (FF), both modes | s13 on p10 |
| slew, top | 320 ps; clock pins 60 ps | met: no pin over either limit | s13 on p10 |
| IR drop | top 2.5%, tile 0.5% | tile passes `ir`; top met: 1.39% on VDD, 0.89% on VSS, bumps modelled over 16 um pads | s7, s13 |
| tile utilization | 54% | 52.9% routed | own targets on t12 |
| channels between tiles | at most 8 um | 4.212 um | own targets on p10 |
| tile size | 24,000 cells planned, TERMS 6 to 14 | 46,210 cells synthesized at TERMS = 6, 47,557 routed | t12 |
| top size | 12,000 cells planned | 6,772 cells of its own synthesized, 12,063 placed and routed (3,822 of them hold buffers at the tree) | s13 on p10 |
| layers | tile M6, top M7 | tile routed on M2 to M6, top on M2 to M7, no router violation | t12, p10 |
| hold buffers | under 8% of tile cell area | 3.05% | own targets on t12 |
| SLVT share | at most 35% of cells | 0% at both levels | own targets on t12 and p10 |
| power | see `doc/plan.rst` | tile 12.34 mW, top 146.4 mW on the bench's workload | s7, s13 |
| array skew | at most 100 ps | 49.1 ps over the 37,216 tile registers (SS) | own skew on s7 and s12 (p10) |
| flat timing across the hierarchy | no violation | **missed** on p10: setup -4.8 ps (SS), hold -26.1 ps (FF) on 6 endpoints, -6.8 ps in `shift`; p6 passed (+1.4 ps, +0.2 ps) | own flat timing on s7 and s12 (p10), s9 (p6) |
| idle-to-full power | at most 15% | 1.11% (standard cells 2.56 mW idle, 230.6 mW loaded) | own power on s7 and s12 (p10) |

The tile is 93% over its cell estimate even at the smallest accepted
`TERMS`, because the first phase register must hold the carry-save rows of
the whole term select at 889 ps (`runs/tile_sizing.rst`), and each phase
pair keeps its own copy of the active term positions (`runs/kernel_copy.rst`).

## Using the repository

You need the tools installed on this machine: OpenROAD, OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, and the `signoff` command, which is the
project's sign-off. Python tests need `pytest` (Debian `python3-pytest`).

| command | what it does |
|---|---|
| `make ci` | the landing checks: model tests, vectors, `signoff lock`, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile through global placement with its constraint gate and floorplan check, and `signoff run --early` at both levels (`.ci/run` runs the same groups side by side) |
| `make bench` | every run of the testbench in Verilator |
| `make tile-place`, `make top-place` | a level through detailed placement |
| `make tile-cts`, `make top-cts` | a level through the clock tree |
| `make tile-final`, `make top-final` | a level through detailed routing, fill, its final report and GDS; the tile's passes through its ECO round |
| `make tile-eco`, `make top-eco` | one ECO round on the routed level (`flow/lib/eco.tcl`): output port buffers, slew, setup and hold repair from extracted wires, and the level routed again; the tile's is in its chain, the top's not (see below) |
| `make signoff` | every level to GDS, `signoff run` at the tile and the top, then the own checks; fails at the end if any step failed |
| `make own-fourstate`, `own-scan`, `own-targets-tile`, `own-targets-top`, `own-skew`, `own-flat-timing`, `own-power` | the project's own checks of what `signoff` does not measure (`scripts/own/README.rst`) |
| `make own-bad` | each own check on its bad input, which must fail |
| `python3 -m model` | rewrites the test vectors in `tests/cases` |
| `scripts/layout_image.tcl` | writes the layout pictures in `runs/` from a final database |

CI runs `.ci/run`, which installs its packages and runs the groups of
`make ci`. It takes about 20 minutes on 15 cores. The flow's own
`check_setup` gate does not run in `shift` mode, because OpenSTA passes no
clock edge through a gate whose test enable is held at 1. It prints NOT RUN
there, and the `constrained` check of `signoff run --early`, which covers
every mode, stands in for it.

## Documents

- `doc/plan.rst`: the plan, with structure, floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for placing the block in the chip.
- `runs/`: the runs table and a record of each run that decided something.

## Closed and open

Closed: the specification and review, the reference model, the RTL of both
levels at full size, the testbench (12 runs, all passing, with coverage and
mutants at both levels), the constraints of both modes, the tile through
routing, its ECO round and GDS with a full `signoff` run that passes (s7),
the top through routing and GDS with a full `signoff` run on run p6 (s10)
and on run p10 (s13, SIGNOFF PASS), and the own checks on both levels'
final data, which pass but flat timing on p10 (`runs/own_checks.rst`).

The RTL is in the state to freeze at `9a79964`. At the 54% placed
utilization its tile (6,281 um2 placed, run t12) gives a tile die of
62.262 x 195.75 um, a tile pitch of 66.528 um (channel 4.266 um) and a top
die of 634.716 x 200.61 um; the layouts of this record still use the
66.636 x 195.75 um tile and the 669.276 x 200.61 um top.

Open:

- The project's own flat timing on p10 (`runs/own_checks.rst`): port
  budgets counted from the tiles' registers at the fast corner, where the
  top's registers lead them by some 85 ps, because the clock step aligns
  the two at the slow corner only.
- The tile clock pins read 20 to 30 ps apart across the row once routed
  (15 ps is the target between tiles); the top's clock step matches them on
  the placement estimate only.
- The top's hold margin of 40 ps at every stage of the flow added 3,822
  hold buffers at the clock tree (671 at 10 ps); a margin at global route
  alone has not been tried.
- The top's ECO round (`make top-eco`) ended its route on run p8 with one
  M2 spacing violation at `u_kernel0`'s pin edge, and is not in the top's
  chain.
- Rows are cut by two pieces of odb code of the same shape (the SRAM
  slivers in `flow/dpd_top/macros.tcl`, the SRAM edges in
  `flow/dpd_top/tapcell.tcl`); one procedure could serve both.
- Mutant survivors that no port sequence can show are listed with their
  reasons in `runs/mutants.rst`.
