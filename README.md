# snowfinch-dpd

snowfinch-dpd is the PAM4 Volterra predistorter of one stress channel of a
BERT pattern-generator ASIC, on ASAP7 at 1.125 GHz. Every core cycle it
reads 96 PAM4 symbols from a pattern SRAM and drives 96 unsigned 8-bit DAC
codes (108 GBd) on a registered bus with a fixed latency of 16 cycles. Eight
hardened filter tiles (`dpd_tile`, 12 phases each) stand in one east-west
row, and the top (`dpd_top`) holds six pattern SRAMs, two kernel SRAMs, the
sequencer, the kernel store, the triggers and markers and an APB3 register
port at the west end.

![routed dpd_top of release 1.1, run b2: pattern and kernel SRAMs at the west, eight tiles](runs/layout_top_b2.png)

The routed tile of run e3 (62.262 x 195.75 um, north up) is in
`runs/layout_tile_e3.png`, and release 1.0's top (run n6) in
`runs/layout_top_n6.png`.

**Status: release 1.2 is not released. Its tile passes sign-off (run t13,
commit `219e2c5`), also at the release bars from a clean clone of
`cf9bf36` (run r8), and again on the stage's current code (run t14 on
stage run sp6, commit `0bad184`). Its top passes every
sign-off check but `clocks` (run u2, commit `4078763`): the clock slew at
TT is 60.04 ps against the 60 ps limit on three flops of release 1.1's
burst leaf, whose net the spare route moved. The stage now keeps clock
nets in place (commit `0bad184`), but the top's stage has not run to its
end on that code, so the top's frozen table is still sp5's. The clean
rebuild of 1.2 has not run to its end. Release 1.1 (commit `f46a2a2`)
stays signed off.**
Release 1.2 adds spare cells to both levels, so that a fix
found after tape-out can be made in the metal and via layers alone. They
go in as a placement ECO on the routed databases that ship (the tile of
release 1.0 and the ECO'd top of release 1.1), with no start cell moved
and no change of function, so `ID` keeps 0x4450_02NN. The stage is
`flow/spare/` (`make spare-tile`, `make spare-top`; `runs/spare.rst`):
clusters of inverters, NAND2, NOR2, AOI21, OAI21, XOR2, a buffer and,
beside a clock leaf, a scan flop, each cluster with its tie cell. Its
first version (runs sp2 and sp3, signed off in t2 and u1 and at the
release bars in r6 and r7) ended with a pass of the router over the whole
level that moved 277 nets of the tile and 178 of the top which the stage
had not routed, among them the root net of the top's sequencer clock, and
the own flat timing check then failed hold at FF by 1.74 ps (run o1). The
clean-up route now keeps every net that the stage did not route (commit
`7c914c6`): in runs sp4 (tile) and sp5 (top) no such net changes shape
(`runs/spare_geometry_*.txt`), and flat hold at FF is +3.6 ps again
(run o2; release 1.1: +3.4 ps). Every own check passes on sp4 and sp5
(o2), the hand-off views of 1.2 are written and checked (run h2), and the
bump currents of the 1.2 top equal 1.1's (run bc2). What stays open is
listed under Closed and open.

Release 1.1 adds a
burst length: `PASSES` (0x0028) sets how many passes a start plays, and
`PLAYED` (0x002C) counts them; `ID` reads 0x4450_02NN (interface document,
Bursts and Revisions). The tile does not change. The change is a functional
ECO on release 1.0's routed top: the RTL, bench, model and constraint
changes are patches in `eco/`, and `flow/eco/` copies the changed cones
into the routed database (run b2: 88 changed endpoints and 54 new flops,
997 cells added, 301 removed, no start cell moved, 0 routing violations;
`runs/eco_burst.rst`). `make signoff` on a clean clone of `8c0a10c` with
an empty `build/` rebuilt release 1.0's tile and top and the ECO, each
database equal to b2's and its start's, and gave **SIGNOFF PASS dpd_tile**
(28 checks) and **SIGNOFF PASS dpd_top_burst** (32 checks, `drc` among
them), with every own check passing on the ECO'd top and the hand-off
views written and checked, in 2 h 43 min on 15 cores (run c1,
`runs/make_signoff_c1.txt`). `signoff run signoff/dpd_top_burst.toml
--release` from a clean clone of `8c0a10c` gives **SIGNOFF PASS
dpd_top_burst** at the release bars (run r5,
`runs/release_top_burst_r5.txt`). Later commits change only records,
documents and the clock insertion script (`scripts/clock_insertion.sh`),
which no `make` target runs.

Release 1.0 (commit `5648efa`) stays signed off and rebuildable: `make
tile-final top-final` rebuilds it from its sources, whose RTL and
constraints have since changed only in comments, and a rebuild from an
empty `build/` repeated its figures exactly (runs s21 and s22).

## Targets of release 1.2

Each figure names its run and commit: the tile's stage sp4 (`7c914c6`)
and sign-off t13 (`219e2c5`, at the release bars r8 on `cf9bf36`), the
top's stage sp5 (`7c914c6`) and sign-off u2 (`4078763`), and the own
checks o2 on both. Release 1.1's figure (runs b3, s21 and the own checks
on b2) stands beside it. Every target of release 1.1's table below that
this table does not repeat is unchanged, since the outline, pins, layers
and function do not change.

| target | specification | release 1.2 | release 1.1 |
|---|---|---|---|
| tile setup | 889 ps at SS with OCV | met: +26.21 ps (t13) | +25.96 ps (s21) |
| tile hold | no violation | met: +10.10 ps at FF (t13) | +10.30 ps |
| top setup, `trig_in` at sign-off | 889 ps at SS | met: +34.64 ps (u2) | +35.27 ps (b3) |
| top hold, `trig_in` at sign-off | no violation | met: +12.79 ps at FF (u2) | +12.53 ps |
| flat timing across the hierarchy | no violation | met: setup +32.4 ps at SS, hold +3.6 ps at FF; hold +25.7 ps at SS, setup +197.4 ps at FF (o2) | setup +35.1 ps (SS), hold +3.4 ps (FF) |
| array skew | at most 100 ps | met: 34.3 ps at SS, 24.5 ps at FF over 37,736 registers (o2) | 33.0 and 24.1 ps over 37,216 |
| IR drop | top 2.5%, tile 0.5% | met: tile 0.25% (t13), top 1.48% (u2) | tile 0.25%, top 1.48% |
| clock slew, top | 60 ps at TT | **not met**: 60.04 ps on 3 flops of the burst leaf (u2) | 55.5 ps |
| idle-to-full power | at most 15% | met: 1.19% (standard cells 2.75 mW idle, 231.56 mW loaded; o2) | 1.19% |
| power on the bench's workload | see `doc/plan.rst` | tile 12.45 mW (t13), top 147.44 mW (u2), estimates | 12.41 mW, 147.08 mW |
| tile utilization | 54% | 54.2% placed with 86.2 um2 of spares and ties (53.4% without; o2) | 53.4% |
| spares, tile | clusters at most 15 um apart | 780 spares and ties in 65 clusters, 86.2 um2, 1.28% of the tile's cell area; farthest logic cell 9.52 um from a cluster (sp4) | none |
| spares, top | west end at most 15 um apart, strips at most 66.5 um | 1,368 in 94 full and 42 small clusters, 124.0 um2, 9.02% of the top's cell area; farthest logic cell 10.03 um (sp5) | none |
| frozen figures | no start cell moved, resized or removed | 0, 0, 0 at both levels; nets rerouted as sign-off counts them 823 (tile, goal 825) and 381 (top, goal 382) (t13, u2); nets with new shapes 501 and 175, none that the stage did not route (`runs/spare_geometry_*.txt`) | ECO: 0 moved, 0 resized |
| scan | every chain | 38,468 flops through all ten chains, 105 spare flops left out (o2) | 38,468 |
| SLVT share | at most 35% | 0% (o2) | 0% |
| DRC and LVS | no class beyond a stock block's | pass at both levels (t13, u2) | pass |

## Targets against results

Each figure names its run (see `runs/README.rst`) and the commit it came
from. Release 1.1's top figures come from run b3 (sign-off of the ECO'd top
of run b2, commit `4321bc7`), the tile's from run s21 (tile e3 rebuilt on
`5648efa`, equal to s18 and m2), at the slow corner (SS) with extracted
parasitics unless stated. The clean build c1 and the release run r5 (both
on `8c0a10c`) repeat every figure of b3 and s21 exactly, and of the own
checks below. Release 1.0's figures are in
`runs/make_signoff_m2.txt` and the runs table.

| target | specification | result | run, commit |
|---|---|---|---|
| throughput | 96 symbols per cycle | 96 | bench workload run in b3 |
| latency, SRAM address to DAC code | at most 18 cycles | 16 | bench workload run in b3 |
| core clock, tile, setup | 889 ps at SS with OCV | met: +25.96 ps, both modes | s21 on e3 |
| core clock, tile, hold | no violation at any corner | met: +10.3 ps (FF) | s21 on e3 |
| core clock, top, setup and hold | 889 ps at SS with OCV; no hold violation | met: setup +35.27 ps (SS, `trig_in` to `playing`; release 1.0: +40.17 ps), hold +12.53 ps (FF, `trig_in`; 1.0: +12.33 ps) | b3 on b2 |
| slew, top | 320 ps, the tiles' input pins included; clock pins 60 ps | met: worst 289.9 ps (SS); clock slew 55.5 ps at TT on the new flops' leaf (1.0: 40.9 ps) | b3 on b2 |
| IR drop | top 2.5%, tile 0.5% | tile met: 0.18% on VDD, 0.25% on VSS (s21); top met: 1.48% on VDD, 0.84% on VSS | s21, b3 |
| outline | tile 12,175 to 12,200 um2, top 127,200 to 127,460 um2 | tile 12,188 um2, top 127,330 um2 (unchanged by the ECO) | s21, b3 (`goals`) |
| DRC | no class of error beyond a stock block's | tile passes (s21); the ECO'd top passes (269 of 1,344 windows, r5) | s21, r5 |
| tile utilization | 54% | 53.4% placed (57.3% routed) | own targets on e3 (rebuilt) |
| channels between tiles | at most 8 um | 4.266 um (unchanged by the ECO) | own targets on b2 |
| tile size | 24,000 cells planned, TERMS 6 to 14 | 46,210 cells synthesized at TERMS = 6, 48,645 routed | e3 |
| layers | tile M6, top M7 | tile routed on M2 to M6, the ECO'd top on M2 to M7, no router violation | e3, b2 |
| hold buffers | under 8% of tile cell area | 4.20% (3,845 buffers) | own targets on e3 (rebuilt) |
| slew, tile | Liberty limit, 320 ps | met | s21 on e3 |
| ECO frozen figures | no start cell moved or resized; cells and nets bounded by the patch | 0 moved, 0 resized, 997 added (at most 1,000), 301 removed (at most 301), 1,728 nets rerouted (at most 1,750) | b3 (`frozen`, `goals`) |
| top size | 12,000 cells planned | 7,206 cells of its own synthesized for release 1.1, 10,581 placed and routed | b3 |
| SLVT share | at most 35% of cells | 0% at both levels | own targets on b2 and e3 |
| power | see `doc/plan.rst` | tile 12.41 mW, top 147.08 mW on the bench's workload (1.0: 147.01 mW), estimates since the SRAMs' views are typical only | s21, b3 |
| array skew | at most 100 ps | met: 33.0 ps over the 37,216 tile registers at SS (24.1 ps at FF) | own skew on b2 |
| flat timing across the hierarchy | no violation | met at SS and FF in `func` and `shift`: setup +35.1 ps (SS), hold +3.4 ps (FF, release 1.0: +6.9 ps) | own flat timing on b2 with b3's extraction |
| idle-to-full power | at most 15% | met: 1.19% (standard cells 2.74 mW idle, 230.61 mW loaded) | own power on b2 |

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
| `make tile-final`, `make top-final` | a level through detailed routing, fill, its final report and GDS; the tile's passes through its ECO round and slew stage, the top's through its slew stage |
| `make tile-slew`, `make top-slew` | the slew stage on the routed level (`flow/lib/eco_slew.tcl`): drivers of nets with a pin over 300 ps on the extracted wires upsized in place, only their nets routed again |
| `make tile-eco`, `make top-eco` | one ECO round on the routed level (`flow/lib/eco.tcl`): output port buffers, slew, setup and hold repair on the extracted wires (new nets on their global routes), and the level routed again; the tile's is in its chain, the top's not (see below) |
| `make signoff` | release 1.0's tile and top to GDS, the ECO of release 1.1 on the top, the spare stages of release 1.2 on both levels, `signoff run` of both 1.2 levels (`signoff/dpd_tile_spare.toml`, `signoff/dpd_top_spare.toml`), the own checks on the 1.2 databases, and the hand-off views, with independent steps side by side (`SIGNOFF_JOBS`, 3; the top's sign-off at `SIGNOFF_TOP_CORES`, 12, the tile's at `SIGNOFF_TILE_CORES`, 6); fails at the end if any step failed or could not run |
| `make signoff-tile`, `make signoff-top`, `make signoff-burst` | `signoff run` of release 1.0's tile and top and of release 1.1's ECO'd top (`signoff/dpd_top_burst.toml`) |
| `make spare-tile`, `make spare-top` | the spare stage of release 1.2 (`flow/spare/README.rst`) on the routed tile and top, then their final report and GDS in `build/dpd_tile_spare` and `build/dpd_top_spare`; the top's takes the tile's views written again from the tile with spares |
| `make spare-markers-test` | the spare stage's sorting of the router's violations into the stage's own and those among untouched nets, on the report of trial x3 and on bad reports (part of `make ci`) |
| `make spare-records` | the list of spares (`runs/spares_*.tsv`) and the pictures with the spares marked (`runs/spares_*.png`) from both stages |
| `make survivors` | the surviving mutants of release 1.1 beside the unmodified modules (`tests/survivors/README.rst`) |
| `make eco-source` | the sources of release 1.1: a copy of `rtl/`, `tb/`, `model/`, `tests/`, `constraints/` and the rest in `build/eco/src`, with the patches in `eco/` applied |
| `make eco-synth` | synthesis of release 1.1's RTL with release 1.0's settings (the ECO configuration's `files.synth`) |
| `make eco-stage`, `make eco-final` | the functional ECO on release 1.0's routed top (`flow/eco/run.sh`, `flow/eco/README.rst`), then the final report and GDS of the ECO'd top in `build/dpd_top_burst` |
| `make eco-model-test`, `make ci-function-burst` | the model tests and the function groups of release 1.1 on the patched copy |
| `make own-fourstate`, `own-scan`, `own-targets-tile`, `own-targets-top`, `own-skew`, `own-flat-timing`, `own-power` | the project's own checks of what `signoff` does not measure (`scripts/own/README.rst`) |
| `make own-bad`, `make own-bad-spare` | each own check on its bad input, which must fail; the second renames one spare flop of the tile, which the scan check must then reject |
| `make handoff` | the views for the chip (below) |
| `python3 -m model` | rewrites the test vectors in `tests/cases` |
| `scripts/layout_image.tcl` | writes the layout pictures in `runs/` from a final database |
| `scripts/log_excerpt.sh` | writes the excerpt of a `make signoff` log kept in `runs/` |
| `scripts/clock_insertion.sh` | the clock insertion delays of a routed top at SS, TT and FF from a sign-off run's netlist and extraction (the integration notes' table) |
| `scripts/bump_currents.py` | the current of every bump from a sign-off run's static drop analysis, checked against the load (the integration notes' supply table) |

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
(`6_final.odb`, `6_final.gds`) of release 1.2, the tile and the top with
their spares (`build/dpd_tile_spare`, `build/dpd_top_spare`). The target
never runs the flow, so you build both first (`make spare-top`), or point
it at other results folders, for example release 1.1's top with release
1.0's tile:

    make handoff HANDOFF_TILE_RESULTS=$PWD/build/dpd_tile/results/asap7/dpd_tile/base HANDOFF_TOP_RESULTS=$PWD/build/dpd_top_burst/results/asap7/dpd_top/base HANDOFF_DIR=$PWD/build/handoff_1.1

Each view is written in an openroad session of its own, on at most
`HANDOFF_CORES` threads (3 by default), and is checked as soon as it is
written; a failed check fails the target. A view is written again only when
the content of one of its inputs changes. `make handoff-check` runs every
check again without writing anything. The views were last written and
checked from release 1.1 (tile run e3 and the ECO'd top of run b2: in c1,
328 check lines passed, none failed); release 1.2's have not been written
yet.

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
Each view gives every input pin and bus `max_transition` 320 ps, the limit
of the standard cells that the pin ends on, and the library
`default_max_transition` 320 ps for the outputs (`flow/lib/view_limit.tcl`;
the top's flow uses the same limit on the tile's views).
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

Closed in the text of both releases: the interface document gives the
range of the clocks (`clk` 889 ps or slower and at most a third of the
`reg_clk` period in functional mode, `reg_clk` 4 ns or slower), within
which a register reset clears the held request only after the core's last
SRAM write, so that an access cut by it is performed whole or not at all.
It also says which accesses end at once, that the port stays in reset
until the third or fourth `reg_clk` edge after `reg_rst_n` rises and holds
`apb_pready` low from four `reg_clk` cycles after it falls, that a
transfer ends after three to five wait states (three or four at the rated
clocks), and that a bank change shows in `STATUS` at the edge at which row
0 of the new bank leaves. The integration notes, the top's SDC comments,
the register port's comments and the crossing reasons of the top's three
sign-off configurations state the same condition under a register reset.
The reference model's port refuses pattern words 6 and 7, and writes of
`STATUS` (and in release 1.1 of `PLAYED`), at once itself, as the RTL's
port does, and its readings say so; the patches in `eco/` carry the same
changes for release 1.1. No constraint value and no RTL statement
changes with this text: in run c7 the synthesized netlists of the top and
of the 1.1 ECO differ from those before it only in `src` attributes (line
numbers), the rebuilt 1.1 ECO writes the committed frozen table again, and
the rebuilt 1.2 tile passes sign-off with t14's figures. c7's top spare
stage, top sign-off, own checks and hand-off had not run when it ended with
its session, so the clean rebuild of 1.2 stays open.

Closed for release 1.0 (commit `5648efa`): the specification and review,
the reference model, the RTL of both levels at full size, frozen at
`9a79964`, the testbench with coverage and mutants, the constraints of both
modes, both levels routed at the frozen outlines and signed off by `make
signoff` from a clean checkout (run m2), the release runs (r4 and r3), and
the hand-off views. Release 1.0's figures and open items stand in the runs
table and in `runs/make_signoff_m2.txt`.

Closed for release 1.1: the change in the interface document with the
review's rows E1 to E4, the model and the bench (burst tests folded into
the twelve runs; coverage and mutants drawn again, four survivors argued in
`runs/mutants.rst`), the patches in `eco/` with release 1.0's sources
unchanged, the ECO of run b2 on the routed top (function comparison, cone
copy, sweep, scan stitching, placement around locked start cells, routing,
repair and fill in one scripted stage, each patch proven equal to the new
synthesis before and after layout), the sign-off of the ECO'd top (b3,
then whole with `drc` in c1 and at the release bars in r5), the frozen
table with the ECO's own goals, `scan_en` timed in the ECO's constraints,
`make signoff` rebuilt as steps that run side by side (c1: 2 h 43 min from
an empty `build/`), and the hand-off of the ECO'd top by `make handoff` (328 check
lines pass in c1).

Own checks on the ECO'd top of b2 with the tile of e3 (sign-off data of b3
and s21), from the patched copy of the scripts, each seen to fail on its
bad input: targets, four-state reset, array skew (33.0 ps at SS, 24.1 ps
at FF), flat timing across the hierarchy (setup +35.1 ps at SS, hold
+3.4 ps at FF, release 1.0: +6.9 ps) and idle-to-full power (1.19%, 1.0:
1.21%) pass, and so does the scan shift through all ten chains (38,468
flops; chain 8 now 951 flops, chain 9 301).

Closed for release 1.2: the spare stage (`flow/spare/`) on both levels,
with `frozen` on each level's release database keeping pins, outline,
placement and the clock tree but the spare flops, and the goals of no
start cell moved, resized or removed. The stage's timing equals
sign-off's at both levels (tile +26.21 and +10.10 ps, top +34.64 and
+12.79 ps), because the stage extracts and reads the constraints as
sign-off does. The tile's stage sp4 gives **SIGNOFF PASS dpd_tile_spare**
(t13), also at the release bars from a clean clone of `cf9bf36` (r8,
`runs/release_tile_spare_r8.txt`). The own flat hold miss of the first
version is closed: run d1 read the path out (the sequencer's clock root
moved by the clean-up route, 4.9 ps more wire delay to the capture flop),
and the clean-up route now takes the guides off every net that the stage
did not route, so that the router never rips them up and keeps every rule
to them; trials x1 to x4 showed what it then leaves (violations among
untouched nets, the supply wiring and start cells, which sign-off's
`routing` and `drc` pass), and the stage sorts those from its own
(`flow/spare/markers.tcl`, `make spare-markers-test`). These own checks
pass on sp4 and sp5 with t13's and u2's extraction (run o2): targets (tile
54.2% placed with the spares), scan through all ten chains with the spare
flops left out of the count, four-state reset, array skew (34.3 ps),
flat timing (hold +3.6 ps at FF) and idle-to-full power; every bad input
fails as it must. The hand-off views of 1.2 are written from sp4 and sp5
and checked (run h2, 328 check lines), and the bump currents of the 1.2
top are measured on u2's drop analysis (run bc2: the same as release
1.1's to 0.01 mA). Also closed: the survivor testbench of release 1.1
(`make survivors`, run sv1) and the bump currents of the ECO'd top (run
bc1, `scripts/bump_currents.py`); the stage's table of the endpoints that
lost most slack no longer sorts unconstrained ones among them.

Open for release 1.2:

- The top's sign-off u2 fails `clocks`: the clock slew at TT is 60.04 ps
  against 60 ps on three flops of release 1.1's burst leaf
  (`burst_clock_3_net`, 48 flops; 1.1: 55.5 ps). That net was a held net
  in the way of a spare net in the stage's third route round, so it was
  let go and routed again, 7.0 um longer (45.95 to 52.94 um, 53.81 um
  after the clean-up); routed inside its start guides (trial x5) it came
  out longer still, 54.45 um. Commit `0bad184` changes the stage: the
  fill under clock wires on the cells' layers (M1, V1, M2) stays in place
  while the spares legalize, so no spare lands under a clock wire; a held
  clock net in a spare net's way is never let go (the non-clock held nets
  within 1 um of that conflict are let go instead), and the route and the
  clean-up fail rather than move a kept clock net; the stage's judge reads
  the largest clock-pin slew at TT, SS and FF and fails over 60 ps at TT
  (on sp5's database it reads 60.04 ps and fails). On the tile (sp6) no
  clock net beyond the 65 leaf nets that take a spare flop changed shape
  (sp4: 5), and t14 passes. On the top, trial x6 (on sp4's tile views, in
  a scratch folder) let go two non-clock nets and no clock net, and read
  57.87 ps at TT, the largest at the tile 5 clock pin from the start. The
  top's stage run on that code with sp6's tile (sp7) ended with its
  session before it finished, so the top has no stage run, sign-off or
  release run on it yet. In sp6 and x6 no clock net met a spare net, so
  the stage's path that lets the neighbours of such a conflict go has not
  run on a real database.
- `make signoff` from a clean checkout has not run to its end for 1.2.
  Run c5 started on a clean clone of `f793236` and was brought to later
  commits with `git pull` before its spare stages (only the stage's files
  had changed); its tile spare stage was killed by the kernel (exit 137,
  out of memory) while the clean-up route of the cached build ran beside
  it, and the run was stopped. The stages of 1.2 ran under `make signoff`
  on the kept build of 1.0 and 1.1 (run m3), whose sign-off steps were
  stopped in favour of the recording runs t13 and u2 once the committed
  frozen tables were seen to be sp2's and sp3's (`rebuilt` fails on them).
- `runs/signoff.csv` holds u2's figures for the top, from a run that fails
  `clocks`, and t14's for the tile.
- At FF the register nearest the mean `reg_clk` arrival, to which the
  register port's input budgets are referenced, is a spare flop.
- The stage's own count of rerouted nets compares wire encodings, and the
  router writes back untouched wires in its own encoding (256 such nets in
  the tile, 70 at the top); `scripts/spare_geometry.py` counts shapes.
  Sign-off's `frozen` count (823 and 381) is within the goals that the
  stage's count sets.
- Duplicate code: the stage's timing table repeats the ECO's report
  (`flow/eco/report.tcl`), its run script the ECO's session wrapper, and
  `scripts/spare_geometry.py` repeats `compare.py`'s loop over the nets,
  since the stage's files are its inputs and a shared helper would run
  both stages again. The walk over a wire's shapes is now one helper of the
  stage (`flow/spare/stage.py`), which `route.py` and
  `scripts/spare_geometry.py` both use.
- The own scan check's spare filter is a patch on the patched copy
  (`eco/scan_spare.patch`), because `scripts/own/scan.sh` is an input of
  release 1.1's ECO stage.
- The top's spares take 9.0% of its standard-cell area (124.0 of 1,375
  um2), since the west end is sparse and every grid point gets a cluster.

Failed on the way: `make signoff`'s first try on a clean clone (of
`70a0fd4`, run c0) stopped after 10 s. Under the parallel make, the flow's
own make ran the two synthesis steps of a stage side by side, and the
own-check steps had no rule. Both are fixed in `8c0a10c`, and c1 is the
first clean run of the parallel target. Its steps are timed in
`runs/make_signoff_c1.txt`; the tile's flow took 67 min there against
1 h 59 min in the rebuild before run s21, with the same databases, so its
time depends on what else the machine runs.

Open:

- The input setup from `trig_in` fell from +40.17 to +35.27 ps at sign-off
  (SS), with no new logic or load on its path. Read from the two sign-off
  reports (`runs/eco_burst.rst`): the register to which the input budget
  is referenced (the one nearest the clock's mean arrival) is now one
  9.4 ps later at SS; the ECO's
  detailed routing rerouted two of the path's nets, which costs 4.6 ps; and
  `playing`'s own clock came 8.1 ps later, which gives most of it back.
  Hanging the new flops' clock higher in the tree, or keeping the router
  off the wires of untouched nets, was not tried. Its hold is +12.53 ps at
  FF.
- The new flops' clock leaf (48 flops on one buffer) has the top's worst
  clock slew, 55.5 ps at TT against the 60 ps limit.
- The ECO copies every cone of a changed endpoint from the new netlist,
  with no reuse of equal sub-cones that the database already holds, and it
  repairs slew only by upsizing its own drivers, since `repair_design`
  stops on a routed database read from disk (`runs/eco_burst.rst`).
- Each detailed route of the ECO sweeps the whole die (in c1, the step of
  patch, placement and route took 17 min and the repair step with its
  route 13 min, at 8 threads), so the stage took longer than the whole top flow of release
  1.0: 45 against 42 min in the rebuild before s21, 37 against 21 min in
  c1.
- The ECO scripts repeat the router's violation count of the ECO round and
  the slew stage, and read Liberty as the own checks do (duplicate code).
- The thinnest flat hold, +3.4 ps at FF (3.5 ps under release 1.0's), is
  `trig_in` to `u_seq.start_stage[0]`, the path of sign-off's thinnest hold
  (+12.53 ps at FF), with the same data delays. The two differ in the input
  budget's reference register, the one nearest the clock's mean arrival:
  its clock arrives at 425.6 ps in the flat session against 434.8 ps
  (`u_kstore.kernel_select[4]`) in sign-off's, read from a flat session of
  the own check's inputs with the hold paths reported.
- The bump currents in the integration notes are release 1.0's and were
  not measured again on the ECO'd top (its clock insertion delays were, in
  run k1).
- Open items of release 1.0 that still stand: the top's ECO round
  (`make top-eco`) stays out of the chain, the slew stage's command carries
  the thread count, and duplicate odb code in the flow.
