# snowfinch-dpd

snowfinch-dpd is the PAM4 Volterra predistorter of one stress channel of a
BERT pattern-generator ASIC, on ASAP7 at 1.125 GHz. Every core cycle it
reads 96 PAM4 symbols from a pattern SRAM and drives 96 unsigned 8-bit DAC
codes (108 GBd) on a registered bus with a fixed latency of 16 cycles. Eight
hardened filter tiles (`dpd_tile`, 12 phases each) stand in one east-west
row, and the top (`dpd_top`) holds six pattern SRAMs, two kernel SRAMs, the
sequencer, the kernel store, the triggers and markers and an APB3 register
port at the west end.

![placed dpd_top](runs/layout_top.png)

**Status: not signed off.** Both levels are synthesized and placed at full
size. Clock trees, routing, GDS and the full `signoff` run are open.

## Targets against results

| target | specification | result | from |
|---|---|---|---|
| throughput | 96 symbols per cycle | 96 | `signoff run --only bench`, workload run |
| latency | at most 18 cycles | 16 | same run |
| every other target | see `doc/plan.rst` | not measured yet | |

## Using the repository

You need the tools installed on this machine: OpenROAD, OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, and the `signoff` command, which is the
project's sign-off. Python tests need `pytest` (Debian `python3-pytest`).

| command | what it does |
|---|---|
| `make ci` | the landing checks: model tests, vectors, `signoff lock`, `signoff run --only lock,design,bench` at both levels, the tile through global placement with its constraint gate, `signoff run --early` at both levels, and the floorplan check |
| `make bench` | every run of the testbench in Verilator |
| `make tile-place`, `make top-place` | a level through detailed placement |
| `python3 -m model` | rewrites the test vectors in `tests/cases` |

CI runs `.ci/run`, which installs its packages and calls `make ci`.

## Documents

- `doc/plan.rst`: the plan, with structure, floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the runs table and a record of each run that decided something.

## Open items

Clock trees, routing, GDS, the full `signoff` run and the project's own checks of skew, power, utilization and hold buffers are open.
