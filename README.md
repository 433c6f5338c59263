# snowfinch-dpd

snowfinch-dpd is the PAM4 Volterra predistorter of one stress channel of a
BERT pattern-generator ASIC, on ASAP7 at 1.125 GHz. Every core cycle it
reads 96 PAM4 symbols from a pattern SRAM and drives 96 unsigned 8-bit DAC
codes (108 GBd) on a registered bus with a fixed latency of 16 cycles. Eight
hardened filter tiles (`dpd_tile`, 12 phases each) stand in one east-west
row, and the top (`dpd_top`) holds six pattern SRAMs, two kernel SRAMs, the
sequencer, the kernel store, the triggers and markers and an APB3 register
port at the west end.

![placed dpd_top, run p1: pattern and kernel SRAMs at the west, eight tiles](runs/layout_top.png)

The routed tile of run t10 (66.6 x 195.8 um, north up) is in
`runs/layout_tile_t10.png`: the column of M5 wires at the west carries the
window and kernel bits from the input column to the twelve phase stripes.

**Status: not signed off.** The tile is routed and streamed to GDS, and its
full `signoff` run (s5) ends OPEN: setup, hold, slew and four scan ports
miss, each listed in `signoff/pending` with its figure. The top has reached
global route with the routed tile's views; there its own clock tree holds
265 ps of skew between its register and sequencer branches (hold down to
-227 ps at the pattern SRAMs), so it is not routed and has no `signoff`
run yet. No target below is signed off.

## Targets against results

Each figure names its run (see `runs/README.rst`) and the commit it came
from. Tile figures from run t10 come from the RTL of `8dd825f`, unchanged
since, and the flow of `1d1cacb`; sign-off figures are at the slow corner
(SS) with extracted parasitics unless stated.

| target | specification | result | run, commit |
|---|---|---|---|
| throughput | 96 symbols per cycle | 96 | bench workload run, `da84774` |
| latency, SRAM address to DAC code | at most 18 cycles | 16 | bench workload run, `da84774` |
| core clock, tile, setup | 889 ps at SS with OCV | **missed**: WNS -12.3 ps, 34 of 8,585 endpoints (kernel broadcast) | s4 on t10, `1d1cacb` |
| core clock, tile, hold | no violation at any corner | **missed**: -11.8 ps at SS, -9.3 ps at FF, three `tile_index` inputs | s4 on t10, `1d1cacb` |
| slew, tile | Liberty limit, 320 ps | **missed**: 85 pins, worst 453 ps | s4 on t10, `1d1cacb` |
| core clock, top | 889 ps at SS with OCV | after its tree +1.7 ps (flow estimate); at global route setup -43.8 ps and hold -191 ps after repair (clock branch skew) | p4, `1d1cacb` |
| tile utilization | 54% | 51.0% routed | own targets on t10, `1d1cacb` |
| channels between tiles | at most 8 um | 4.212 um | p1 floorplan, `ee4c8a3` |
| tile size | 24,000 cells planned, TERMS 6 to 14 | 43,893 cells synthesized at TERMS = 6, 45,258 routed | t10, `1d1cacb` |
| top size | 12,000 cells planned | 6,755 cells of its own | p1, `ee4c8a3` |
| layers | tile M6, top M7 | tile routed on M2 to M6, no violation; top not routed yet | t10, `1d1cacb` |
| hold buffers | under 8% of tile cell area | 2.86% | own targets on t10, `1d1cacb` |
| SLVT share | at most 35% of cells | 0% | own targets on t10 and p1 |
| IR drop inside the tile | at most 0.5% | passes `ir` | s4 on t10, `1d1cacb` |
| array skew, flat timing, idle power | see `doc/plan.rst` | not measured yet: need the routed top | |

The tile is 82% over its cell estimate even at the smallest accepted
`TERMS`, because the first phase register must hold the carry-save rows of
the whole term select at 889 ps (`runs/tile_sizing.rst`). The tile's setup
misses all start at the kernel's active term positions, broadcast to the
far phase pairs; a copy of them in each pair took the routed tile from
-12.3 to -4.1 ps in a trial (`runs/kernel_copy.rst`) and is the next change.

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
| `make tile-final`, `make top-final` | a level through detailed routing, fill, its final report and GDS |
| `make tile-eco` | one ECO round on the routed tile, written beside the route (`5_4_eco.odb`); not in the chain to the GDS, see `runs/tile_route.rst` |
| `make signoff` | every level to GDS, `signoff run` at the tile and the top, then the own checks; fails at the end if any step failed |
| `make own-fourstate`, `own-scan`, `own-targets-tile`, `own-targets-top`, `own-skew`, `own-flat-timing`, `own-power` | the project's own checks of what `signoff` does not measure (`scripts/own/README.rst`) |
| `make own-bad` | each own check on its bad input, which must fail |
| `python3 -m model` | rewrites the test vectors in `tests/cases` |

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
mutants at both levels), the constraints of both modes, both levels through
placement, the tile through routing and GDS with its full `signoff` run, and
the own checks that need only the tile (targets, scan shift).

Open, in the order they will be taken:

- The top's clock step: balance its ungated register branch against the
  gated sequencer branch (265 ps apart in run p4), and place its root near
  the clock port; then the top through routing and GDS, its full `signoff`
  run, and the own checks that need it (array skew, flat timing, four-state
  and scan on the final netlists, idle-to-full power).
- The tile's misses in `signoff/pending`: setup (kernel broadcast; the
  per-pair copy of `runs/kernel_copy.rst`), hold on `tile_index`, slew, and
  the unbuffered `scan_out` ports. The ECO round (`make tile-eco`) repairs
  the last three, but its detailed route leaves no minimum-area patches, so
  it is not used yet (`runs/tile_route.rst`).
- The RTL is not yet in the state to freeze: the kernel copy changes the
  tile.
- Mutant survivors that no port sequence can show are listed with their
  reasons in `runs/mutants.rst`.
