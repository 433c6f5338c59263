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

**Status: not signed off.** Both levels are synthesized and placed at full
size, and the bench, coverage and mutants pass at both levels. The tile is
through its clock tree and global route. The top's tree, detailed routing,
GDS and the full `signoff` run are open, so no target below is signed off.

## Targets against results

Slow-corner slack after placement is with ideal clocks and estimated wires.
Each figure names its run (see `runs/README.rst`) and the commit it came
from.

| target | specification | result | run, commit |
|---|---|---|---|
| throughput | 96 symbols per cycle | 96 | bench workload run, `da84774` |
| latency, SRAM address to DAC code | at most 18 cycles | 16 | bench workload run, `da84774` |
| core clock, tile | 889 ps at SS with OCV | WNS -0.7 ps, hold +12.5 ps after the clock tree, slow corner, placement parasitics | t8, `8dd825f` |
| core clock, top | 889 ps at SS with OCV | WNS +134.1 ps, hold +40.9 ps after placement, no tree | p2, `da84774` |
| tile utilization | 54% | 49% after placement, before tree | t7, `8dd825f` |
| channels between tiles | at most 8 um | 4.212 um | p1 floorplan, `ee4c8a3` |
| tile size | 24,000 cells planned, TERMS 6 to 14 | 43,893 cells at TERMS = 6 | t7, `8dd825f` |
| top size | 12,000 cells planned | 6,755 cells of its own | p1, `ee4c8a3` |
| layers | tile M6, top M7 | tile globally routed on M2 to M6 with no overflow | t9, `8dd825f` |
| hold buffers | under 8% of tile cell area | 2.9% | t8, `8dd825f` |
| SLVT share | at most 35% of cells | 0% at both levels after placement | own checks, t5 and p1 |
| setup and hold with extracted parasitics in both modes, array skew, idle power, IR drop | see `doc/plan.rst` | not measured yet | |

The tile is 82% over its cell estimate even at the smallest accepted
`TERMS`, because the first phase register must hold the carry-save rows of
the whole term select at 889 ps (`runs/tile_sizing.rst`).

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
mutants at both levels), the constraints of both modes, and both levels
through placement.

Open, in the order they will be taken:

- The top's clock tree, detailed routing of both levels, GDS and the
  hand-off views.
- The full `signoff` run at both levels and `make signoff`.
- The project's own checks on the final layouts. Four-state reset, scan
  shift, SLVT share and hold buffers pass on the placed databases
  (`runs/own_checks.rst`). Array skew, flat timing and the idle-to-full power
  ratio need the routed levels and have not run.
- Mutant survivors that no port sequence can show are listed with their
  reasons in `runs/mutants.rst`.
