# snowfinch-dpd

snowfinch-dpd is the PAM4 Volterra predistorter of one stress channel of a
BERT pattern-generator ASIC, on ASAP7 at 1.125 GHz. Every core cycle it
reads 96 PAM4 symbols from a pattern SRAM and drives 96 unsigned 8-bit DAC
codes (108 GBd) on a registered bus with a fixed latency of 16 cycles. Eight
hardened filter tiles (`dpd_tile`, 12 phases each) stand in one east-west
row, and the top (`dpd_top`) holds six pattern SRAMs, two kernel SRAMs, the
sequencer, the kernel store, the triggers and markers and an APB3 register
port at the west end.

![routed dpd_top, run p6: pattern and kernel SRAMs at the west, eight tiles](runs/layout_top_p6.png)

The routed tile of run t12 (66.6 x 195.8 um, north up) is in
`runs/layout_tile_t12.png`: the column of M5 wires at the west carries the
window and kernel bits from the input column to the twelve phase stripes.

**Status: the tile is signed off; the top is not.** The tile (run t12, RTL
of `9a79964`) ends its full `signoff` run with **SIGNOFF PASS** (run s7).
The top is routed and streamed to GDS with the tile's views (run p6), and
its `signoff` run without `drc` (run s9, about three hours of deck at the
top's size, left for the next run) passes 25 checks and fails four, each
listed in `signoff/pending`: slew on 54 pins, clock slew on 18 clock pins,
18 supply-rail shorts against the tiles' abstracts at their edges, and IR
drop at the pattern SRAMs.

## Targets against results

Each figure names its run (see `runs/README.rst`) and the commit it came
from. Tile figures come from run t12 (RTL of `9a79964`, flow of `75575ce`),
top figures from run p6 (flow of `492ac58`, final names of this commit);
sign-off figures are at the slow corner (SS) with extracted parasitics
unless stated.

| target | specification | result | run, commit |
|---|---|---|---|
| throughput | 96 symbols per cycle | 96 | bench workload run in s7 and s9 |
| latency, SRAM address to DAC code | at most 18 cycles | 16 | bench workload run in s7 and s9 |
| core clock, tile, setup | 889 ps at SS with OCV | met: +1.4 ps | s7 on t12 |
| core clock, tile, hold | no violation at any corner | met: +10.1 ps | s7 on t12 |
| slew, tile | Liberty limit, 320 ps | met | s7 on t12 |
| core clock, top, setup and hold | 889 ps at SS with OCV; no hold violation | met: setup +51.8 ps, hold +5.0 ps (FF), both modes | s9 on p6 |
| slew, top | 320 ps; clock pins 60 ps | **missed**: 54 pins, worst 338 ps; clock slew 174 ps at TT on 18 pins | s9 on p6 |
| IR drop | top 2.5%, tile 0.5% | tile passes `ir`; top **missed**: 6.59% on VDD at the pattern SRAMs | s7, s9 |
| tile utilization | 54% | 52.9% routed | own targets on t12 |
| channels between tiles | at most 8 um | 4.212 um | own targets on p6 |
| tile size | 24,000 cells planned, TERMS 6 to 14 | 46,210 cells synthesized at TERMS = 6, 47,557 routed | t12 |
| top size | 12,000 cells planned | 6,772 cells of its own synthesized, 8,793 placed; 340,878 at all levels | s9 on p6 |
| layers | tile M6, top M7 | tile routed on M2 to M6, top on M2 to M7, no router violation | t12, p6 |
| hold buffers | under 8% of tile cell area | 3.05% | own targets on t12 |
| SLVT share | at most 35% of cells | 0% at both levels | own targets on t12 and p6 |
| power | see `doc/plan.rst` | tile 12.34 mW, top 146.3 mW on the bench's workload | s7, s9 |
| array skew | at most 100 ps | 49.1 ps over the 37,216 tile registers (SS) | own skew on s7 and s9 |
| flat timing across the hierarchy | no violation | setup +1.4 ps, hold +0.2 ps (FF), both modes | own flat timing on s7 and s9 |
| idle-to-full power | at most 15% | **not measured**: sta cannot read the netlist bench's SAIF | own power on s7 and s9 |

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
| `make tile-eco`, `make top-eco` | one ECO round on the routed level (`flow/lib/eco.tcl`): output port buffers, slew, setup and hold repair from extracted wires, and the level routed again; the tile's is in its chain, the top's not yet |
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
routing, its ECO round and GDS with a full `signoff` run that passes, the
top through routing and GDS with its clock step rebuilt, and the own checks
on both levels' final data but idle-to-full power (`runs/own_checks.rst`).

The RTL is in the state to freeze at `9a79964`. At the 54% placed
utilization its tile (6,281 um2 placed, run t12) gives a tile die of
62.262 x 195.75 um, a tile pitch of 66.528 um (channel 4.266 um) and a top
die of 634.716 x 200.61 um; the layouts of this record still use the
66.636 x 195.75 um tile and the 669.276 x 200.61 um top.

Open, in the order they will be taken:

- The top's four misses in `signoff/pending`: slew (the top's ECO round,
  `make top-eco`, into its chain), clock slew east of the kernel SRAMs,
  the rail shorts at the tiles' edges (a row halo there; a halo at the
  macros' east and west edges, tried in run p7, took the top's detailed
  route from some 20 iterations to 5), and IR drop at the pattern SRAMs.
- The top's `drc` and `record`: a whole `signoff` run of the top, about
  three hours of deck, has not been run.
- The idle-to-full power check: its netlist bench now runs, and its SAIF
  must be written without the bench package's instance.
- The tile clock pins read 20 to 30 ps apart across the row once routed
  (15 ps is the target between tiles); the top's clock step matches them on
  the placement estimate only.
- The scan port buffers of the top are named with brackets by the scan
  stitching and renamed at the final stage; the stitching should name them
  so.
- Mutant survivors that no port sequence can show are listed with their
  reasons in `runs/mutants.rst`.
