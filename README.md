# snowfinch-dpd

snowfinch-dpd is the PAM4 Volterra predistorter of one stress channel of a
BERT pattern-generator ASIC, on ASAP7 at 1.125 GHz. Every core cycle it
reads 96 PAM4 symbols from a pattern SRAM and drives 96 unsigned 8-bit DAC
codes (108 GBd) on a registered bus with a fixed latency of 16 cycles. Eight
hardened filter tiles (`dpd_tile`, 12 phases each) stand in one east-west
row, and the top (`dpd_top`) holds six pattern SRAMs, two kernel SRAMs, the
sequencer, the kernel store, the triggers and markers and an APB3 register
port at the west end.

![routed dpd_top, run n2: pattern and kernel SRAMs at the west, eight tiles](runs/layout_top_n2.png)

The routed tile of run n1 (62.262 x 195.75 um, north up) is in
`runs/layout_tile_n1.png`.

**Status: not signed off.** The RTL is frozen at `9a79964`, and both levels
are routed at the outlines fixed at freeze (tile 62.262 x 195.75 um, top
634.716 x 200.61 um). The tile (run n1) misses setup by 14.97 ps on the
synchronous reset broadcast into one phase, and eight pins over the slew
limit, both listed in `signoff/pending`: its whole `signoff` run s14 ends
**SIGNOFF OPEN dpd_tile** with 25 checks passed. The top (run n2, built on
n1's views) passes every check of its own in its whole run s15
(**SIGNOFF OPEN dpd_top**, 29 checks passed, `levels` open), and stays open
only because its tile is. The project's own flat timing
misses at the slow corner. The last signed-off pair (tile t12, s7, and top
p10, s13) used the earlier, larger outlines and is kept in the runs table.

## Targets against results

Each figure names its run (see `runs/README.rst`) and the commit it came
from. Tile figures come from run n1 (RTL of `9a79964`, flow of `30f8952`),
top figures from run n2 (flow of `7531dc3`, tile views of n1) unless stated;
sign-off figures are at the slow corner (SS) with extracted parasitics
unless stated.

| target | specification | result | run, commit |
|---|---|---|---|
| throughput | 96 symbols per cycle | 96 | bench workload run in s14 and s15 |
| latency, SRAM address to DAC code | at most 18 cycles | 16 | bench workload run in s14 and s15 |
| core clock, tile, setup | 889 ps at SS with OCV | **missed: -14.97 ps** on 9 of 9,305 endpoints (reset broadcast into pair 5, phase 1) | s14 on n1 |
| core clock, tile, hold | no violation at any corner | met: +10.6 ps | s14 on n1 |
| slew, tile | Liberty limit, 320 ps | **missed**: 8 pins at SS, worst 376 ps | s14 on n1 |
| core clock, top, setup and hold | 889 ps at SS with OCV; no hold violation | met: setup +27.5 ps (SS), hold +15.1 ps (FF), both modes | s15 on n2 |
| slew, top | 320 ps; clock pins 60 ps | met | s15 on n2 |
| IR drop | top 2.5%, tile 0.5% | tile passes `ir`; top met: 1.42% on VDD, 0.84% on VSS, bumps modelled over 16 um pads | s14, s15 |
| outline | tile 12,175 to 12,200 um2, top 127,200 to 127,460 um2 | tile 12,188 um2, top 127,330 um2 | s14, s15 (`goals`) |
| tile utilization | 54% | 53.4% placed (57.3% routed) | own targets on n1 |
| channels between tiles | at most 8 um | 4.266 um | own targets on n2 |
| tile size | 24,000 cells planned, TERMS 6 to 14 | 46,210 cells synthesized at TERMS = 6, 48,571 routed | n1 |
| top size | 12,000 cells planned | 6,772 cells of its own synthesized, 9,885 placed and routed (1,795 of them hold buffers, 4,012 on p10) | s15 on n2 |
| layers | tile M6, top M7 | tile routed on M2 to M6, top on M2 to M7, no router violation | n1, n2 |
| hold buffers | under 8% of tile cell area | 4.19% (3,834 buffers) | own targets on n1 |
| SLVT share | at most 35% of cells | 0% at both levels | own targets on n1 and n2 |
| power | see `doc/plan.rst` | tile 12.40 mW, top 146.85 mW on the bench's workload, estimates since the SRAMs' views are typical only (`runs/power.rst`) | s14, s15 |
| array skew | at most 100 ps | met: 29.4 ps over the 37,216 tile registers at SS (22.1 ps at FF); neighbours' hop registers 13.3 to 21.9 ps apart | own skew on s14 and s15 |
| flat timing across the hierarchy | no violation | **missed at SS**: hold -25.4 ps (`trig_in` into `u_trig.armed`) and -4.9 ps in `func`, -11.5 ps in `shift`; setup -15.8 ps, the tile's own miss in each copy. FF passes (setup +175.9 ps, hold +10.6 ps, p10 -26.1 ps); every hop has +128 ps of hold or more (`runs/own_checks.rst`) | own flat timing on s14 and s15 |
| idle-to-full power | at most 15% | met: 1.18% (standard cells 2.72 mW idle, 230.4 mW loaded, 98.5% of pins from the bench's SAIF) | own power on s14 and s15 |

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
| `make bench-gates` | the tile clock gate check, a second bench that binds into every tile |
| `make tile-place`, `make top-place` | a level through detailed placement |
| `make tile-cts`, `make top-cts` | a level through the clock tree |
| `make tile-final`, `make top-final` | a level through detailed routing, fill, its final report and GDS; the tile's passes through its ECO round |
| `make tile-eco`, `make top-eco` | one ECO round on the routed level (`flow/lib/eco.tcl`): output port buffers, slew, setup and hold repair from extracted wires, and the level routed again; the tile's is in its chain, the top's not (see below) |
| `make signoff` | every level to GDS, `signoff run` at the tile and the top, the own checks and the hand-off views; fails at the end if any step failed |
| `make own-fourstate`, `own-scan`, `own-targets-tile`, `own-targets-top`, `own-skew`, `own-flat-timing`, `own-power` | the project's own checks of what `signoff` does not measure (`scripts/own/README.rst`) |
| `make own-bad` | each own check on its bad input, which must fail |
| `make handoff` | the views for the chip (below) |
| `python3 -m model` | rewrites the test vectors in `tests/cases` |
| `scripts/layout_image.tcl` | writes the layout pictures in `runs/` from a final database |

A trial layout in another build folder is judged with
`signoff run signoff/dpd_top.toml -D top_build=FOLDER`, and a top built on
another tile build with `make top-final TOP_BUILD=... TILE_BUILD=...`.

CI runs `.ci/run`, which installs its packages and runs the groups of
`make ci`. It takes about 20 minutes on 15 cores. The flow's own
`check_setup` gate does not run in `shift` mode, because OpenSTA passes no
clock edge through a gate whose test enable is held at 1. It prints NOT RUN
there, and the `constrained` check of `signoff run --early`, which covers
every mode, stands in for it.

## Hand-off views

`make handoff` writes the views that the chip needs of both levels into
`build/handoff/`, which is not committed. They come from the final databases
(`6_final.odb`, `6_final.gds`) of one tile build and one top build, by
default `build/dpd_tile` and `build/dpd_top`. The target never runs the
flow, so you build both levels first, or point it at other builds:

    make handoff TILE_BUILD=$PWD/build/dpd_tile TOP_BUILD=$PWD/build/dpd_top_n2

Each view is written in an openroad session of its own, on at most
`HANDOFF_CORES` threads (3 by default), and is checked as soon as it is
written; a failed check fails the target. A view is written again only when
the content of one of its inputs changes. `make handoff-check` runs every
check again without writing anything. The views in `build/handoff/` now come from tile run
n1 and top run n2 (`make handoff TOP_BUILD=$PWD/build/dpd_top_n2`, 11
minutes, 316 checks passed), so they are not signed off: both levels stand
open.

| view | target | file in `build/handoff/` | built from |
|---|---|---|---|
| GDS | `handoff-tile-gds`, `handoff-top-gds` | `dpd_tile.gds`, `dpd_top.gds` | each level's `6_final.gds` (the top's holds the tile's) |
| LEF abstract | `handoff-tile-lef`, `handoff-top-lef` | `dpd_tile.lef`, `dpd_top.lef` | `6_final.odb` |
| netlist | `handoff-tile-netlist`, `handoff-top-netlist` | `dpd_tile.v`, `dpd_top.v` | `6_final.odb`, without fill, tap and decap cells or supplies |
| physical netlist | same | `dpd_tile_physical.v`, `dpd_top_physical.v` | `6_final.odb`, every cell, VDD and VSS |
| parasitics | `handoff-tile-spef`, `handoff-top-spef` | `dpd_tile_slow.spef`, `_typical`, `_fast` (and `dpd_top_*`) | `6_final.odb` and the kit's `rcx_patterns.rules` |
| timing views | `handoff-tile-lib`, `handoff-top-lib` | `dpd_tile_slow.lib`, `_typical`, `_fast` (and `dpd_top_*`) | `6_final.odb`, the corner's SPEF and NLDM libraries; the top adds the SRAM views and the tile's view of the same corner |
| mode constraints | `handoff-tile-sdc`, `handoff-top-sdc` | `dpd_tile_func.sdc`, `dpd_tile_shift.sdc` (and `dpd_top_*`) | `6_final.odb`, the SPEF files and `constraints/LEVEL.MODE.sdc`, written out by OpenSTA |

ASAP7 has one set of extraction rules, which sign-off uses at every corner,
so the three SPEF files of a level hold the same extraction. The timing
views are written from the clocks alone, with propagated clocks and no
driving cell, so every clock-to-output includes the level's insertion delay.
The SRAMs have only a typical view, which serves every corner. Each mode's
SDC sources no file, and each port budget names the register nearest the
mean clock arrival as its reference pin.

## Documents

- `doc/plan.rst`: the plan, with structure, floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: notes for placing the block in the chip.
- `runs/`: the runs table and a record of each run that decided something.

## Closed and open

Closed: the specification and review (with cases C3 to C6), the reference
model, the RTL of both levels at full size, frozen at `9a79964`, the
testbench (12 runs, all passing, with coverage and mutants at both levels)
and a second tile bench that checks the tile clock gate, the constraints of
both modes, both levels routed at the frozen outlines with whole `signoff`
runs (s14, s15), the top's clock aligned with its tiles at both corners
(`runs/top_clock.rst`), its hold margin set from the measured gap between
the flow and sign-off, the tile clock pins within 13.8 ps of each other
at SS once routed (n2, against 30 ps on p10), and the hand-off views. Every target
above that the table marks as met was measured on the named run.

Open:

- Tile setup, -14.97 ps at SS (s14), and 8 pins over the slew limit: the
  reset broadcast from `u_bus/rst_n_out` to every phase is a chain of
  repair buffers with 75 to 91 loads a net, and the ECO round, which routes
  the whole tile again, cannot hold its repair (`runs/tile_outline.rst`).
  A second ECO round (e2) ended at -49.9 ps, because the round times the
  nets it creates on wire load models. Two of the three attempts that a
  pending row needs are made; the next is a reset tree at placement.
- The top is signed off only once its tile is: it is built on n1's views,
  and its `levels` check reads s14.
- The project's own flat timing misses hold at SS on two input ports into
  the top's own registers (-25.4 ps). Flat, a port budget counts from a tile
  register, whose clock branch shares only the port with the top's
  registers, and the routed top registers stand later at SS than the clock
  step's placement estimate had them (`runs/top_clock.rst`). The fast
  corner, where p10 missed, now passes.
- `make signoff` has not been run whole from a clean checkout at these
  outlines; each of its steps was run on the builds named here.
- The top's ECO round (`make top-eco`) stays out of the chain. The M3
  strip at the SRAM pin edges removes the cause of its last violation
  (a window reroute settled in 3 iterations instead of 15), but no whole
  ECO round has run since, and on n2 it would take up every wire for 14
  tied `apb_prdata` ports.
- At a release, the tile's mutants 3 and 91 count as survivors, since the
  second bench that kills them is not used there (`runs/mutants.rst`).
- Rows are cut by two pieces of odb code of the same shape
  (`flow/dpd_top/macros.tcl`, `flow/dpd_top/tapcell.tcl`).
- No `signoff run --release` has been made, since rows stand pending.
