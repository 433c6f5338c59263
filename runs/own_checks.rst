Own checks on the placed databases
==================================

The project's own scripts (``scripts/own``) were run on the placed
databases of both levels, before any clock tree. Each was also run on its
bad input in ``tests/cases`` (``make own-bad``) and failed there as
expected.

=====================  ==================  ==========================================
check                  input               result
=====================  ==================  ==========================================
four-state reset       RTL, synthesized    pass: no X or Z on any control output
                       and placed          after release, every DAC code 128
                       netlists
scan shift, tile       placed tile         pass: 8 chains of 509 to 510 flops,
                                           inversions as SDFH gives them
scan shift, top        placed top, 8 tile  pass: chains 0 to 7 of 4,072 to 4,080
                       netlists            flops, chain 8 of 897, chain 9 of 298
tile targets           placed tile         pass: utilization 48.7% (taps left
                                           out), SLVT 0 of 42,192, no hold buffers
                                           before the tree
top targets            placed top          fail by design: routing layers cannot be
                                           judged before routing. Channels 4.212
                                           um, SLVT 0 of 7,674
array skew             placed top          cannot run: no clock tree
flat timing            final netlists      cannot run: not built yet
idle-to-full power     netlists            not run: the netlist build of the
                                           bench was stopped after 20 minutes
=====================  ==================  ==========================================

The tile's clock tree of an earlier run (with the alignment bypass) held
2,441 hold buffers, 178 um2 or 2.8% of the tile's cell area, against the
limit of 8%. The checks that could not run stay open until the layouts are
routed.

On the routed tile (run t10)
----------------------------

=====================  ==================  ==========================================
check                  input               result
=====================  ==================  ==========================================
tile targets           6_final.odb         pass: utilization 51.0% (6,363 um2 of
                                           cells in 12,482 um2 of core, taps left
                                           out), SLVT 0 of 45,258 cells, hold
                                           buffers 2,497, 182 um2 or 2.86%
scan shift, tile       6_final.odb         pass: 8 chains of 536 to 537 flops,
                                           665 to 666 bits checked on each
=====================  ==================  ==========================================

Two checks that the flow itself makes were seen to fail once:

- The route stage's violation count (``route_violations`` in
  ``flow/flow.mk``) failed on the top's stopped detailed route of run p3
  (``route: FAIL detailed route ends with '6' violations``) and on a missing
  log, and passed on the tile's route of run t10.
- The ECO round's port check failed on the database of its second attempt,
  where an old net kept a port's name (``eco: FAIL net scan_out[0] has the
  name of port scan_out[0], which is on port_net_0``), and passed on t10.

On the final data of both levels (t12 and p6)
---------------------------------------------

The tile's final database and sign-off netlist and parasitics of run s7,
and the top's of run p6 with the netlist and parasitics that sign-off run
s9 extracted:

=====================  ==================  ==========================================
check                  input               result
=====================  ==================  ==========================================
tile targets           t12 6_final.odb     pass: utilization 52.9% (6,603 um2 of
                                           cells in 12,482 um2, taps left out),
                                           SLVT 0 of 47,557 cells, 2,763 hold
                                           buffers, 201.5 um2 or 3.05%
scan shift, tile       t12 6_final.odb     pass: 8 chains of 581 to 582 flops,
                                           through the ECO's port buffers
top targets            p6 6_final.odb      pass: channels 4.212 um, SLVT 0 of
                                           8,793 cells, no signal wire above M7
scan shift, top        p6 and t12          pass: chains 0 to 7 of 4,648 to 4,656
                                           flops through the eight tiles, chain 8
                                           of 900, chain 9 of 298 (12 minutes)
four-state reset       RTL; s9 and s7      pass on both: 18 samples, no X or Z on
                       final netlists      any control output, every DAC code 128
array skew             s9 and s7 netlists  pass: spread over the 37,216 tile
                       and parasitics      registers 49.1 ps at SS and 39.5 ps at
                                           FF; neighbour hops 17.0 to 35.7 ps
flat timing            s9 and s7 netlists  pass (second run): setup +1.4 ps and
                       and parasitics      hold +8.0 ps at SS in ``func``, setup
                                           +139.2 ps and hold +0.2 ps at FF; shift
                                           hold +15.0 ps (SS) and +6.2 ps (FF);
                                           every hop over +95 ps
idle-to-full power     s10 and s7          pass (second run): standard cells
                       netlists            2.568 mW idle against 230.114 mW in the
                                           load window, 1.12% (SRAMs 2.106 and
                                           25.215 mW, left out of the ratio)
=====================  ==================  ==========================================

The first power run read the SAIF that the netlist bench wrote and failed:
sta stopped at its second top instance (the bench's package, line 557),
then at names with '/' in them (the tile's flattened nets), and, with both
mended, annotated 2,758 pins (the ports of the top and the tiles) and
propagated the rest, which gave the idle window more power than the load
window. sta reads a SAIF's activity for pins only, so ``saif_pins.py`` now
writes each cell's pins with the durations of their nets (98.9% of 1,324,446
cell pins), and the script takes the time before the window off ``T0``
instead of scaling ``T0`` and ``T1`` (Verilator counts ``T1`` from the dump's
start). The run above used the netlists of sign-off run s10 (the same layout
as s9). Its bad input still fails with ``idle power is 100.00% of full
load``.

The first flat timing run failed by about 500 ps at the output ports and
600 ps at ``trig_in``: ``flat_load.tcl`` read the SDC without telling it
that the tree was built, so the port budgets counted from an ideal clock
against data launched through 700 ps of tree. It now sets
``::clock_tree_built`` before ``read_sdc``, as the flow's clock steps do;
its bad input (``tests/cases/flat_timing_bad``) still fails with ``FAIL slow
func slack`` (setup -876.9 ps at its one planted path), and ``make own-bad``
had passed on every bad input earlier in this run.

The tile clock pins, within 1.6 ps of each other on the tree's placement
estimate, read 20 to 30 ps apart once routed: tiles 0 to 3 at 677 ps and
tiles 6 and 7 at 648 ps (SS), so the 15 ps target between tiles holds for
neighbours but not across the row. The skew limit of 100 ps passes.

On the top of run p10
---------------------

The top's final database of run p10 and the netlist and parasitics that
sign-off run s12 extracted from it (the same layout as s13), with the
tile's of run s7:

=====================  ==================  ==========================================
check                  input               result
=====================  ==================  ==========================================
top targets            p10 6_final.odb     pass: channels 4.212 um, SLVT 0 of
                                           12,063 cells, no signal wire above M7
scan shift             p10 and t12         pass: 38,414 flops on the ten chains,
                                           every scan flop of the netlists
four-state reset       RTL; s12 and s7     pass on both
                       final netlists
array skew             s12 and s7          pass: 49.1 ps at SS and 39.5 ps at FF
                       netlists and        over the 37,216 tile registers;
                       parasitics          neighbour hops 17.0 to 35.7 ps (SS)
flat timing            s12 and s7          **fail**: setup -4.8 ps at SS in
                       netlists and        ``func`` (2 endpoints, ``trig_in`` to
                       parasitics          ``u_seq.playing``); hold -26.1 ps at FF
                                           in ``func`` (6 endpoints: ``scan_out[8]``,
                                           ``marker_out[0]``, ``marker_out[1]`` and
                                           ``trig_out`` by 16 to 26 ps,
                                           ``u_tile0``'s ``ctl_out[2]`` and
                                           ``symbols[203]`` registers by 6.8 and
                                           0.5 ps) and -6.8 ps in ``shift`` (3
                                           endpoints); every hop passes
idle-to-full power     s12 and s7          pass: standard cells 2.564 mW idle
                       netlists            against 230.643 mW loaded, 1.11%
=====================  ==================  ==========================================

The flat misses are at the top's ports and at tile 0's inputs. Flat, the
port budgets count from registers inside the tiles: at FF the budget of
``scan_out[8]`` counts from a register of ``u_tile4`` clocked at 423.8 ps,
where the top's own registers are clocked at about 339 ps. The top's clock
step aligns its registers with the tiles' at the slow corner only, so at
FF they lead the tiles' registers by some 85 ps, and sign-off, which sees
the tiles through their views, reads every port within its budget (s13).
p6 passed the same check with hold +0.2 ps; p10's hold margin and slew
repair moved these paths by a few picoseconds. Not yet mended: an
alignment that holds at both corners, or port buffers with hold margin at
the ports themselves.

At the frozen outlines (tile n1, top n2)
----------------------------------------

The own scripts ran on the final data of the two levels' sign-off runs
(s14 on n1, s15 on n2): ``make own-targets-tile``, ``own-scan``,
``own-fourstate``, ``own-skew`` and ``own-flat-timing`` with their default
inputs, and ``own-targets-top`` and ``own-scan`` with
``OWN_TOP_DB=build/dpd_top_n2/results/asap7/dpd_top/base/6_final.odb``.

=====================  ==========================================================
check                  result
=====================  ==========================================================
tile targets           pass: utilization 53.4% placed (57.3% routed), SLVT 0 of
                       48,571, hold buffers 4.19% of the cell area (3,834)
top targets            pass: channels 4.266 um, no signal wire above M7
scan shift             pass: tile chains of 581 and 582 flops; top chains 0 to 7
                       of 4,648 to 4,656 flops, chain 8 of 900, chain 9 of 298,
                       38,414 flops in all
four-state reset       pass: no X on any control output after release
array skew             pass: 29.4 ps over the 37,216 tile registers at SS
                       (22.1 ps at FF), neighbours' hop registers 13.3 to
                       21.9 ps apart at SS
flat timing            fail at SS, pass at FF (below)
idle-to-full power     pass: 1.18% (standard cells 2.72 mW idle, 230.4 mW
                       loaded), 1,329,145 pins from the SAIF
=====================  ==========================================================

Flat timing, worst slack in ps:

==========  ==========  ==========  ==========  ==========
            SS func     SS shift    FF func     FF shift
==========  ==========  ==========  ==========  ==========
setup       -15.8 (72)  +7,193      +175.9      +7,283
hold        -25.4 (2)   -11.5 (1)   +10.6       +15.9
==========  ==========  ==========  ==========  ==========

The 72 setup misses are the tile's own miss (9 endpoints of s14) in each of
the eight copies. The hold misses are inputs of the top into its own
registers: ``trig_in`` to ``u_trig.armed`` (-25.4 ps) and ``scan_in[8]`` to
``u_core_reset_sync.sync_meta/SI`` (-4.9 ps) in ``func``, and one path in
``shift``. Flat, the budget of a port counts from a register near the mean
of all 38,414 registers, which is a tile register; its clock path shares
only the port with the top's registers. In the hold check the reference
stood at 667.2 ps (early) against 834.9 ps (late) at ``u_trig.armed``,
which is the 5% derate on both branches plus the gap between them. On p10
the misses were at FF (-26.1 ps) and the SS setup of ``trig_in``; the
alignment at both corners took FF to +10.6 ps and moved the miss to SS
hold. Sign-off (s15), where the reference is a top register, has these
paths at +34.0 ps (SS hold) and +27.5 ps (SS setup).

Every tile-to-tile hop, slack in ps (setup / hold):

=======  ===============  ===============  ===============  ===============
hop      SS func          SS shift         FF func          FF shift
=======  ===============  ===============  ===============  ===============
0 to 1   220.0 / 266.9    9,331 / 321.6    458.6 / 135.5    9,570 / 162.4
1 to 2   209.7 / 261.7    9,321 / 316.1    452.8 / 132.4    9,564 / 159.2
2 to 3   219.8 / 266.8    9,331 / 321.2    458.4 / 135.4    9,569 / 162.3
3 to 4   191.7 / 255.6    9,303 / 310.1    439.8 / 130.4    9,551 / 157.4
4 to 5   226.5 / 259.8    9,338 / 313.8    464.7 / 128.6    9,576 / 155.4
5 to 6   203.7 / 266.8    9,315 / 321.7    447.4 / 137.5    9,558 / 164.4
6 to 7   219.8 / 267.1    9,331 / 321.8    458.4 / 135.7    9,569 / 162.6
=======  ===============  ===============  ===============  ===============

The hop hold slack at FF rose from 95 to 102 ps on p10 to 128.6 to
137.5 ps, with the tiles' 70 ps input hold window.

``make own-bad TOP_BUILD=build/dpd_top_n2`` then failed every bad input as
expected. Its first run on these builds stopped at ``targets_bad_top``:
the bad top's tiles stand 76.6 um apart, so with the narrower frozen tile
its channels read 14.374 um, not the 10.000 um that the expected message
named. The check failed on the bad input, but with other numbers, and the
expected message now names the channel without its width.

On tile n3 and top n4
---------------------

The own scripts ran with their default inputs on the final data of the two
levels' sign-off runs (s16 on n3, s17 on n4): ``make own-targets-tile``,
``own-targets-top``, ``own-scan``, ``own-fourstate``, ``own-skew``,
``own-flat-timing``, ``own-power`` and ``own-bad``.

=====================  ==========================================================
check                  result
=====================  ==========================================================
tile targets           pass: utilization 53.4% placed (6,215 um2 of cells in
                       11,635 um2 of core, taps left out; 57.3% routed), SLVT 0
                       of 48,645, hold buffers 4.20% of the cell area (3,845)
top targets            pass: channels 4.266 um, SLVT 0 of 9,925, no signal wire
                       above M7
scan shift             pass: 38,414 flops on the ten chains, every scan flop of
                       the netlists; chains 0 to 7 of 4,648 to 4,656 flops,
                       chain 8 of 900, chain 9 of 298
four-state reset       pass on the RTL and on the s16 and s17 netlists: 18
                       samples, no X or wrong value on any control output
array skew             pass: 33.0 ps over the 37,216 tile registers at SS
                       (24.1 ps at FF), neighbours' hop registers 10.4 to
                       19.0 ps apart at SS
flat timing            **fail** at SS in ``func`` (below), pass otherwise
idle-to-full power     pass: 1.21% (standard cells 2.789 mW idle, 230.650 mW
                       loaded; SRAMs 2.106 and 25.215 mW, left out of the
                       ratio), 1,330,360 pins from the SAIF
bad inputs             every bad input failed as expected
=====================  ==========================================================

Flat timing, worst slack in ps (failing endpoints):

==========  ==========  ==========  ==========  ==========
            SS func     SS shift    FF func     FF shift
==========  ==========  ==========  ==========  ==========
setup       -19.7 (3)   +7,092.5    +160.4      +7,275.2
hold        +27.7       +42.1       +10.3       +16.2
==========  ==========  ==========  ==========  ==========

The three setup misses run from ``trig_in`` into ``u_seq.start_stage[0]``
(-19.7 ps), ``u_seq.playing`` (-18.3 ps) and ``u_trig.armed`` (-14.1 ps).
Flat, the port budget counts from a reference at 770.1 ps, near the tiles'
registers, while ``u_seq.start_stage[0]`` is clocked at 627.2 ps (early,
with the 5% derate): the top's registers lead the tiles' by about 33 ps at
SS on n4 (``runs/top_clock.rst``). The path holds two hold buffers
(``hold3805``, ``hold3806``, 46 ps at SS). Sign-off s17 counts from the
top's own registers and has the top at +26.4 ps. The tile's own setup
misses of n1 are gone from every copy, and so are n2's hold misses.

Every tile-to-tile hop, slack in ps (setup / hold):

=======  ===============  ===============  ===============  ===============
hop      SS func          SS shift         FF func          FF shift
=======  ===============  ===============  ===============  ===============
0 to 1   168.1 / 272.7    9,279 / 305.6    459.9 / 137.1    9,571 / 152.2
1 to 2   157.6 / 267.7    9,269 / 300.9    453.9 / 134.2    9,565 / 149.5
2 to 3   167.9 / 272.6    9,279 / 305.8    459.8 / 137.1    9,571 / 152.4
3 to 4   139.7 / 261.3    9,251 / 294.1    441.2 / 132.0    9,552 / 147.2
4 to 5   174.6 / 265.5    9,286 / 298.3    466.1 / 130.2    9,577 / 145.5
5 to 6   151.8 / 272.5    9,263 / 306.3    448.7 / 139.1    9,560 / 154.5
6 to 7   167.9 / 272.8    9,279 / 305.8    459.7 / 137.3    9,571 / 152.4
=======  ===============  ===============  ===============  ===============

On tile e3 and top e4
---------------------

The own scripts ran again with their default inputs on the final data of
sign-off runs s18 (tile e3) and s20 (top e4).

=====================  ==========================================================
check                  result
=====================  ==========================================================
tile targets           pass: utilization 53.4% placed (6,215 um2 of cells in
                       11,635 um2 of core, taps left out; 57.3% routed), SLVT 0
                       of 48,645, hold buffers 4.20% of the cell area (3,845)
top targets            pass: channels 4.266 um, SLVT 0 of 9,862, no signal wire
                       above M7
scan shift             pass: 38,414 flops on the ten chains, every scan flop of
                       the netlists
array skew             pass: 33.0 ps over the 37,216 tile registers at SS
                       (24.1 ps at FF), neighbours' hop registers 11.9 to
                       20.5 ps apart at SS (8.8 to 15.6 ps at FF)
flat timing            pass at both corners in both modes (below)
idle-to-full power     pass: 1.21% (standard cells 2.800 mW idle, 230.738 mW
                       loaded; SRAMs 2.106 and 25.215 mW, left out of the
                       ratio), 1,330,268 pins from the SAIF
four-state reset       pass on the RTL and on the s18 and s20 netlists: 18
                       samples, no X or wrong value on any control output
bad inputs             every bad input failed as expected
=====================  ==========================================================

Flat timing, worst slack in ps (no failing endpoint):

==========  ==========  ==========  ==========  ==========
            SS func     SS shift    FF func     FF shift
==========  ==========  ==========  ==========  ==========
setup       +35.1       +7,130.7    +196.5      +7,292.6
hold        +26.3       +42.1       +2.8        +15.2
==========  ==========  ==========  ==========  ==========

The setup misses of n4 on ``trig_in`` are gone: routed, the top's
registers now stand 14.1 ps (SS) and 10.0 ps (FF) after the tiles'
(``runs/top_clock.rst``), where on n4 they led by 33.4 and 16.3 ps. The
other side of that move is the input hold at FF: the worst flat hold is
+2.8 ps, from ``trig_in`` into ``u_seq.start_stage[0]`` (+3.6 ps into
``u_seq.playing``), against +8.75 ps on the same path in s20, which counts
from the top's own registers; the next worst are inside the tiles (+10.3
ps, scan inputs of ``term_positions``, as in the tile's own s18). It
passes, with the smallest margin of any timing figure of the design.

Every tile-to-tile hop, slack in ps (setup / hold):

=======  ===============  ===============  ===============  ===============
hop      SS func          SS shift         FF func          FF shift
=======  ===============  ===============  ===============  ===============
0 to 1   167.9 / 272.7    9,279 / 305.5    459.8 / 137.2    9,571 / 152.1
1 to 2   157.4 / 267.7    9,268 / 300.8    453.8 / 134.3    9,565 / 149.4
2 to 3   167.7 / 272.6    9,279 / 305.7    459.6 / 137.1    9,571 / 152.3
3 to 4   139.6 / 261.4    9,251 / 294.0    441.1 / 132.1    9,552 / 147.1
4 to 5   174.4 / 265.6    9,285 / 298.2    466.0 / 130.3    9,577 / 145.3
5 to 6   151.6 / 272.6    9,263 / 306.2    448.6 / 139.2    9,560 / 154.4
6 to 7   167.7 / 272.9    9,279 / 305.7    459.6 / 137.4    9,571 / 152.3
=======  ===============  ===============  ===============  ===============

In run m2 (tile e3, top n6)
---------------------------

``make signoff`` on a clean clone of ``c400a83`` (run m2) ran every own
script with its default inputs after the two sign-off runs, on tile e3 and
top n6 with their sign-off netlists and SPEF (excerpt in
``make_signoff_m2.txt``).

=====================  ==========================================================
check                  result
=====================  ==========================================================
tile targets           pass: as on e3 above (53.4% placed, SLVT 0 of 48,645,
                       hold buffers 4.20%)
top targets            pass: channels 4.266 um, SLVT 0 of 9,885, no signal wire
                       above M7
scan shift             pass: 38,414 flops on the ten chains, every scan flop of
                       the netlists
array skew             pass: 33.0 ps at SS (24.1 ps at FF), hop registers 11.9
                       to 20.5 ps apart at SS (8.8 to 15.6 ps at FF), as on e4
flat timing            pass at both corners in both modes (below)
idle-to-full power     pass: 1.21% (standard cells 2.781 mW idle, 230.602 mW
                       loaded; SRAMs 2.106 and 25.215 mW, left out of the
                       ratio), 1,330,341 pins from the SAIF
four-state reset       pass on the RTL and on the m2 netlists: 18 samples, no X
                       or wrong value on any control output
bad inputs             every bad input failed as expected
=====================  ==========================================================

Flat timing, worst slack in ps (no failing endpoint):

==========  ==========  ==========  ==========  ==========
            SS func     SS shift    FF func     FF shift
==========  ==========  ==========  ==========  ==========
setup       +35.1       +7,143.7    +195.0      +7,290.2
hold        +26.3       +42.1       +6.9        +14.8
==========  ==========  ==========  ==========  ==========

The worst hold at FF rose from +2.8 ps (e4) to +6.9 ps; its endpoint was
not read out. The top's sign-off in m2 has the same input hold from
``trig_in`` into ``u_seq.start_stage[0]`` at +12.33 ps (s20: +8.75 ps).
Every tile-to-tile hop has the same slack as on e4 to the printed 0.1 ps
(table above); the tiles' clock pins kept their arrivals
(``runs/top_clock.rst``).
