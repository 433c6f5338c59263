Top clock tree and route (runs p3, p4)
======================================

Global route
------------

A first global route of the top (tile views from the tile's clock tree)
ended with 4 units of overflow and stopped the flow (GRT-0116)::

    M4              588707         46833            7.96%             1 /  0 /  2
    M5              597451         46881            7.85%             0 /  1 /  2
    Total          3435928        258053            7.51%             1 /  1 /  4

All four were in the gcell column at x = 238.83 to 239.40 um, just inside
tile 1's east edge, on hop nets ``sym_east[956]``, ``[957]``, ``[1045]`` and
``[1046]`` (``u_tile1/sym_out[36]``, ``[37]``, ``[125]``, ``[126]`` to tile 2).
The tile's hop pins are 0.2 um long on M4 at its edge. Gcells are 0.57 um
wide from the die's origin, and tile 1's east edge (239.436 um) lies 0.036 um
past a gcell boundary, so the gcell holding those pins lies wholly inside the
tile's obstruction, with one track of access for two routes. No other tile
edge is so placed. No grid origin keeps all 16 tile edges clear of a gcell
boundary (the widest margin found is 0.024 um), and a layer adjustment of
0.10 in place of the platform's 0.25 gave the same 4 units. The top's global
route therefore runs with ``-allow_congestion``, the stage prints its total
overflow and fails above 4, and the route stage fails unless the detailed
route ends with no violation.

Detailed route (p3)
-------------------

With views from the routed tile (t10), the top's detailed route fell to 6
violations by its second pass and stayed there through the fourth, when it
was stopped. All six are M4 spacing between a pattern or kernel SRAM's
``rd_out[0]`` pin, 0.048 um above the SRAM's lower edge, and the SRAM
abutting below it::

    violation type: Metal Spacing
        srcs: inst:u_pattern_a2.u_ram net:u_pattern_a1.read_data\[0\]
        bbox = (23.7160, 100.3200) - (23.7400, 100.3680) on Layer M4

The SRAMs of a stack now stand 0.144 um apart (three M4 tracks), a strip
that holds no row, so the power grid meets no strip of rows between them.
A floorplan with the gap built its grid without error.

Clock tree
----------

The top's tree hangs the SRAMs' clock pins on the register tree after the
tree is built and delays early tiles' clock pins one buffer a round until
the eight tile pins lie within 15 ps. In the trial with views from the
tile's clock tree the pins came to 539.2 to 552.5 ps after three rounds,
and the tree's hold repair added 669 buffers.

Run p4: tile views from t10, SRAM stacks apart
----------------------------------------------

``make top-final`` with the views of the routed tile (t10) and the stack
gap. It was stopped in the global route's hold repair.

- Placement (slow corner, ideal clocks): setup -109.3 ps, TNS -452 ps,
  where run p2 and the first run with the t10 views had read +134 and
  +132 ps. The worst paths run from ``u_kstore.kernel_memory``, the select
  of the two kernel SRAMs, through its 256-way buffer tree and two wire
  buffers of 60 to 70 ps each into ``u_kstore.kernel_read``. The SRAMs moved
  by 0.144 um; the rest of the change is the placer's. Hops +443 ps, DAC
  ports +165 ps, ``trig_in`` +95 ps, hold +41 ps.
- Clock tree: the tile clock pins came to 538.9 to 553.9 ps after six
  rounds of delay buffers; the repair after the tree took setup to
  +1.7 ps and added 710 hold buffers (flow estimate, M5 clock wires).
- Global route: overflow 2 (the allowed tile-edge kind). Its repair left
  setup at -43.8 ps (``u_trig.armed``) and found 250 hold endpoints, the
  worst -226.8 ps at ``u_pattern_b0.u_ram/addr_in[4]``; after 210 rounds of
  hold buffers it still read -191.2 ps and was stopped.

The hold misses are a clock skew of the top's own tree. Read on the tree's
database with placement parasitics and the platform's clock-wire estimate
(fast corner), the path into ``addr_in[4]`` launches from
``u_regs.pattern_write[1]`` on the ungated register branch at 444.9 ps and
is captured by the SRAM on the gated sequencer branch at 709.4 ps; hold
reads -107.0 ps there. The gated branch passes three wire buffers that the
repair put on the root's clock net (21, 70 and 84 ps) before the sequencer's
clock gate at 566.7 ps, and the clock port's own net passes three more (70,
55 and 111 ps into the root buffer). The tile has a step that balances its
free branch against its gated root (``flow/dpd_tile/clock.tcl``); the top's
clock step matches only the tile pins, so its register and sequencer
branches lie 265 ps apart. Balancing them, and a root buffer placed near the
clock port, are the next changes of the top's clock step.

The top's clock step, rebuilt (trials p5)
-----------------------------------------

Trials on run p4's placement (tile views of t10), each judged on the tree's
database with placement parasitics (M5 clock wires) and again after a
global route of its own with ``estimate_parasitics -global_routing``, at
the slow and the fast corner:

1. The tree of p4, read again: at the slow corner the ungated registers sat
   at 800 ps behind 28 delay buffers that the tree builder had added to meet
   the tiles' insertion delay, the gated registers at 704 ps, the SRAMs at
   747 ps and the tile pins at 590 ps. After a global route, at the fast
   corner, the gated branch moved from 469 to 710 ps and the ICG from 352 to
   566 ps, while the ungated branch stayed at 488 ps: the gated branch
   passes six wire buffers on nets that span the die, from a root at its
   middle, and those wires read far slower routed than estimated. The worst
   hold was -334 ps into a pattern SRAM, whose clock pin lay 203 ps of wire
   from its leaf driver.
2. The tiles on a net of their own behind a root buffer: the registers'
   tree stayed by the port and its two branches met within 4 ps, but the
   builder's tree for eight pins in a row ran down the channels between
   tiles and back, reached the pins 157 ps apart, and at global route read
   150 ps slower than estimated.
3. The root buffer at the west end of the north strip: the tiles' tree then
   stayed in the strip and its pins read within 22 ps of the estimate at
   global route; a buffer of its own for each SRAM was placed on the wrong
   side of the mirrored ones and reached its pin around the SRAM (179 ps).
4. The step as committed: the tiles taken off the tree, and a balanced
   binary tree built along the north strip (a buffer between each pair of
   pins, one between each pair of those, a root between the halves, and a
   trunk from a buffer by the clock port); each SRAM on a buffer of its own
   beside its pin edge; the ungated and gated registers balanced; the tile
   pins matched; then the tiles' registers (pin plus the view's own tree,
   236.8 ps) aligned with the top's within 25 ps by delay buffers at the
   early side's root. Tile pins came within 1.6 ps of each other without a
   delay buffer. After a global route the registers' branches and the SRAMs
   agreed within 25 ps at both corners; the tiles' registers read 60 ps
   after the top's at the fast corner, the side that the tile's own input
   budget of 40 ps and the hold repair cover.
5. The late registers that remained after the global route of trial 4 all
   hung below one buffer that the legalizer had put into the 1.08 um strip
   under the kernel stack; its net took 322 um of global route for a
   bounding box of 42 x 32 um, and its registers read 160 ps late at the
   slow corner. The rows are now cut in slivers under 3 um between an SRAM
   and the core edge or another SRAM (``flow/dpd_top/macros.tcl``).

Run p6: the top to GDS with the t12 tile's views
-------------------------------------------------

``make top-final`` at 8 threads with the rebuilt clock step (commit
``492ac58``) and views of the signed-off tile (t12):

- Placement (slow corner, ideal clocks): setup +131.9 ps, hold +34.9 ps
  (p4 read -109.3 ps).
- Clock tree: tile pins within 1.6 ps, tiles' registers aligned with the
  top's by 20 delay buffers at the register tree's root, no setup
  violation after the tree's repair, 716 hold buffers. The second balance,
  after the repair, stepped back and forth four times with its 10 ps
  tolerance and delayed both branches by about 40 ps.
- Global route: no overflow; two setup endpoints repaired (to +6.4 ps) and
  85 hold endpoints with 92 buffers.
- Detailed route: 65 minutes. Two M2 spacing violations between wires and
  the pin edges of ``u_kernel0`` and ``u_pattern_a1`` stood from the 10th
  to about the 20th iteration, then cleared; the route ends with none.
- Final: the top's GDS with the tile's merged.

Sign-off runs s8 and s9 (``signoff run signoff/dpd_top.toml --only`` every
check but ``drc`` and ``record``, ``-j 12``, own out folder). ``drc`` is left
out: on the tile it took 20 minutes for 34 windows, and the top's die is ten
times the tile's, so a whole run needs some three hours; it is the first
thing of the next run. ``record`` needs the whole run. s8 failed
``structure`` (14 read data bits tied low and ``apb_penable`` unread, not
listed), ``crossings`` (no ``[[crossing]]`` entry yet), and ``parasitics``,
``power`` and ``ir``, which could not find the pins of four scan port buffers
named after their ports with brackets (``scan_out[8]_port_buffer``). The
final stage now renames those instances and nets before it writes the
netlist, DEF, SPEF and GDS (``flow/dpd_top/layer_rc.tcl``), and
``signoff/dpd_top.toml`` lists the constant bits, the unread input and the
register port's crossings with their reasons.

Run s9, on the renamed final data, passed 25 checks: lock, rebuilt,
placement, size, structure, design, equiv, parasitics, slack (setup
+51.8 ps at SS, hold +5.0 ps at FF, both modes), crossings (6 of 6),
corners, grid, constrained, exceptions, sdc, bench, macros, gatesim,
coverage, power (146.3 mW, of which 143.6 mW in the tiles and SRAMs), rtl,
lvs, mutants, levels and goals. It failed four, each now in
``signoff/pending``:

=============  ==============================================================
check          finding
=============  ==============================================================
electrical     54 pins over the 320 ps slew limit at SS (68 at FF), worst
               338 ps
clocks         clock slew 174 ps at TT on 18 of 1,198 clock pins (limit
               60 ps): the sequencer tree's branch buffer for the column east
               of the kernel SRAMs stands 95 um north of its twelve leaf
               buffers, with one register on the branch net itself
routing        18 shorts between the VDD follow-pin rails and the tiles'
               obstructions along the tiles' north and south edges: the
               strip rows abut the tiles, so the rail on the shared row edge
               lies 9 nm inside each tile's abstract
ir             drop 6.59% on VDD and 2.80% on VSS against 2.5%, worst at the
               pattern SRAM stacks
=============  ==============================================================

Run p7 (trial, not the chain's): rows stopped 0.324 um short of each
macro's east and west edges, and the post-repair balance at 20 ps. Its
detailed route reached no violation in its 5th iteration and ended after
35 minutes at 8 threads (at low priority, beside sign-off runs), where p6
kept two violations to about its 20th iteration and took 65 minutes. The tapcell and clock changes are not committed with
this record; the row halo at the tiles' north and south edges, which the
``routing`` shorts call for, goes with them into the next run.

Run s10: the whole sign-off of p6
---------------------------------

``signoff run signoff/dpd_top.toml --record -j 10`` on p6's layout, with the
flow and configuration of ``7a82212``, ran every check: SIGNOFF OPEN, 26
passed, among them ``drc`` (the deck on 282 of the die's 1,407 windows of
10 um, 69 minutes; 161,857 markers in the 17 rules that stock blocks break
too, which sign-off does not judge) and ``lvs``. The four misses of s9 stood
as before, each under its row in ``signoff/pending``. The figures joined
``runs/signoff.csv`` and the verdict lines are in ``signoff_top_s10.txt``.

Run p8: the fixes of s9's misses
--------------------------------

Each change answers one of s9's findings:

- Rows stop 0.324 um short of every macro's east and west edges (run p7's
  trial) and one row short of its north and south edges, so no follow-pin
  rail runs on a macro's edge.
- After the tree builder, each tree buffer whose loads' median lies over
  20 um away moves there, with its dummy loads (``clkload*``). Twelve moved,
  ``clkbuf_3_2_0_sequencer_clk`` by 85 um; no register was left over 30 um
  from its driver. The second balance of the branches ends at 20 ps.
- Each bump is modelled over a 16 um pad: ten feed points of the strap's
  width along its M9 strap under the pad. On p6's layout alone that took the
  VDD drop from 6.59% to 2.40%: one point a bump had crowded each bump's
  current into 1.6 x 1.6 um of M9 (0.4 ohm a square). M8 pairs now stand
  10 um apart (each net every 10 um), since M8 carries no signal.
- ``repair_design`` keeps a 20% slew and 10% capacitance margin at
  placement and global route; the slew misses of s9 were all on nets of up
  to 91 loads whose buffer stood 10 to 30 um away from them.
- Scan stitching names the top's scan port buffers without brackets.

Placement read setup +129.6 ps and hold +40.8 ps (slow corner, ``func``);
global route had no overflow, no setup miss and ended hold repair at
+10.0 ps with 101 buffers; detailed route ended with no violation after 49.5
minutes (2,688 violations after the first pass, 0 in the last iteration).

Sign-off run s11 on p8 was stopped in ``drc``, once every other check had
read: slew, clock slew and the rail shorts passed, and so did the VSS drop
(2.20%). Two new misses:

- hold at FF: -14.0 ps, 173 of 4,603 endpoints, 0.69 ns in all, mostly top
  inputs into tile 0 (``scan_in[7]`` to ``u_tile0/scan_in[7]``), after global
  route had ended at +10.0 ps;
- VDD drop 3.89% on the rows just above ``u_kernel0`` (x 49.5 to 64 um,
  y 96.39 um). Those rows lie in the SRAM grid's 0.5 um halo, where the top
  grid puts no via from the rails to its M5 straps, so their rails reach the
  grid through some 30 um of 18 nm M1 and M2. The moved tree buffers were
  legalized there. A trial analysis of the placed database, before the
  tree and with p6's cell powers, read 0.5% at the same spot.

The ECO round on p8's route (``make top-eco``) added 733 hold buffers and
routed the whole top again: after 72 minutes one M2 spacing violation
between ``kernel_data[100]`` and ``u_kernel0``'s pin edge stood from the
router's seventh iteration to its last, and the round wrote no database.
It stays out of the chain. Run p9 added the row cut at the SRAMs' north and
south edges and was stopped in detailed route for p10, which also repairs
hold to 40 ps in the flow.

Run p10: the flow of ``1c84234``
--------------------------------

p8's flow with the rows within 0.6 um of the SRAMs' north and south edges
cut (1,302 row pieces before the tap step) and hold repaired to a 40 ps
margin at every stage of the flow (10 ps before):

- Placement: setup +133.2 ps, hold +40.7 ps (slow corner, ``func``).
- Clock tree: twelve tree buffers moved to their loads as in p8; the tree's
  repair found 1,775 hold endpoints under the 40 ps margin and inserted
  3,822 hold buffers (p6: 384 endpoints, 671 buffers at 10 ps). The top now
  holds 12,063 cells of its own.
- Global route: no overflow, no setup miss, 198 hold endpoints repaired with
  190 buffers to +40.0 ps.
- Detailed route: 41 minutes, 2,885 violations after the first pass and
  none at the end.

The hold margin is paid for in buffers: most of the 3,822 sit on paths that
the placement estimate reads short and that meet hold by far once routed.
A margin at global route alone would cost fewer; it has not been tried.

Run s13 (``signoff run signoff/dpd_top.toml -D top_build=build/dpd_top_p10
--record -j 10``) is the whole sign-off of p10, with ``signoff/pending``
empty: **SIGNOFF PASS dpd_top**, 30 checks passed,
``frozen``, ``antenna``, ``faults`` and ``record`` not applicable. Setup
+36.2 ps at SS (``trig_in`` to ``u_seq.playing``), hold +3.9 ps at FF
(``u_kstore.launch_beat_valid`` to ``u_tile0/ctl_in[2]``), both modes; slew
and clock slew within their limits; the router's check and the trace with
no marker or short; drop 1.39% on VDD (at ``u_pattern_a1``) and 0.89% on
VSS; ``drc`` on 282 of the die's 1,407 windows in 51 minutes (208,724 markers
in the 17 rules that stock blocks break too, not judged); ``lvs``; power
146.4 mW; 1,323.8 um2 of the top's own cells. The figures replaced p6's in
``runs/signoff.csv``, and the verdict lines are in ``signoff_top_s13.txt``.

A first run on p10 (s12) was stopped once ``ir`` had read: it still had
the four rows of s9 in ``signoff/pending``, and every one of their checks
now passed (so each failed as "nothing fails under the pending row"):
slew, clock slew and the rail shorts passed as in s11, slack passed, and
the drop read 1.39% on VDD and 0.89% on VSS.

Slew on the routed top (sign-off run s19, run e4)
-------------------------------------------------

Sign-off run s19 on n5's GDS failed ``electrical`` at its first minute:
29 pins over the 320 ps limit at SS, 16 at TT and 43 at FF (331.1, 328.8
and 343.4 ps at ``_10196_/B``), every one a load of ``net2884``, which a
BUFx10 from placement's repair drives to 90 loads. The flow's final report
of n5 shows the same net (331.15 ps at SS): the repairs before routing see
it on estimated wires. The run was stopped there, so that its cores could
serve the fix.

The tile's slew stage now follows the top's route as well (``make
top-slew``). The top has no ECO round in its chain, so a session of its own
extracts the routed top first, with the hand-off's extraction script,
which never writes the database. Run e4 took n5's route through it:

=========================  ===========================================
step                       result
=========================  ===========================================
nets over 300 ps (SS)      3
``net2884``                ``place2888`` BUFx10 to BUFx24: 331.1 to
                           301.0 ps (BUFx24 is the largest buffer; it
                           stays 1 ps over the stage's target and 19 ps
                           under the limit)
``net2908``                ``place2912`` BUFx5 to BUFx6f: 303.4 to
                           288.2 ps
``net3507`` (``scan_en``   ``place3511`` BUFx5 to BUFx24: 864.3 to
to 7 tiles)                815.2 ps at the tiles' pins
legalization               1 cell moved, no locked cell
detailed route             6 nets; 126 violations after the first pass,
                           0 after the third iteration; 37 min with the
                           extraction, at 8 threads
closing extraction         setup +35.47 ps, hold +53.35 ps (SS), no
                           slew or capacitance violation
=========================  ===========================================

``scan_en`` reaches tiles 1 to 7 at 815 ps at SS, which no check judges:
the tile's timing view gives its input pins no transition limit, and the
tile was hardened with a BUFx4 as the driver of each input. ``scan_en`` is
held by case analysis in ``func`` and ``shift`` has more than 7 ns of setup,
so no timing check moves, but inside the tile the first buffer of the scan
enable sees four times the transition the tile was built for. The fix is a
transition limit on the tile pins in the top's flow, so that the top's
repairs buffer that net; run n6 below makes it.

Sign-off run s20 on e4 passes every check with nothing pending: **SIGNOFF
PASS dpd_top**, 30 checks passed, ``electrical``, ``levels`` (on tile s18)
and ``goals`` among them; setup +41.4 ps at SS and hold +8.75 ps at FF,
both on ``trig_in`` into the sequencer's registers; drop 1.48% on VDD and
0.84% on VSS; 147.00 mW; drc on 269 of the 1,344 windows; 56 minutes at
14 cores (excerpt in ``signoff_top_s20.txt``).

Transition limit at the tile pins (run n6)
------------------------------------------

``write_timing_model`` writes no transition limit on a view's pins. A
library's ``default_max_transition`` does not serve: on e4 with a copy of
the tile's slow view that carried only that line, ``report_check_types
-max_slew`` found no violation, since OpenSTA applies the default to output
pins only. With ``max_transition : 320`` on each input pin and bus of the
same copy, it listed ``scan_en`` of tiles 1 to 7 (811.0 ps at ``u_tile7``,
376.1 ps at ``u_tile2``). ``flow/lib/view_limit.tcl`` now writes both into
every view (the top's flow views and the hand-off's), and the hand-off
check requires them: on the hand-off views of e4 it failed with
"default_max_transition missing" and "max_transition 320 on 0 of 300 input
pins and buses".

On e4, ``scan_en`` was the only tile input over 300 ps at SS (six pins); the
next was ``u_tile0/scan_in[0]`` at 226.5 ps, and no tile output passed
82 ps. So the limit moves one net.

Run n6 is the top built again from the floorplan on these views (tile e3,
the same flow otherwise), at 8 threads, in 77 minutes:

=========================  ===========================================
step                       result
=========================  ===========================================
placement repair           1 slew violation found; 1 cell resized and
                           2 buffers inserted on 1 net (``scan_en``)
clock step and alignment   the same two delay buffers as n5; at global
                           route, top registers 828.0 ps (SS) and 530.9
                           ps (FF) against the tiles' 826.5 and 528.4
hold buffers               1,759 after the tree, 1,804 at global route
                           and in the final database (n5: 1,802), counted
                           as cells named ``hold*``; in both runs the
                           repair after the tree ends with RSZ-0064 at a
                           synchronizer's scan input
global route               overflow 0
detailed route             0 violations, 53 min
slew stage                 no net over 300 ps, so the route is kept
final report               setup +32.64 ps (SS), TNS 0
tile inputs at SS          at most 198.7 ps (``u_tile0/sym_in[205]``);
                           ``scan_en`` under 105 ps at every tile
=========================  ===========================================

The chains of n6's hold buffers end on 1,427 distinct pins, 1,149 of them
scan inputs (SI) of the top's flops, at most five buffers to one pin. (The
log of the repair after the tree reports 1,202 inserted, fewer than the
1,759 counted in the database; that difference was not traced.)

Sign-off of n6 (runs m2, v1 and r3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` from a clean clone of ``c400a83`` (run m2) ran the top's
whole ``signoff run`` on n6: **SIGNOFF PASS dpd_top**, 31 checks passed.
``electrical`` now reads the tiles' input limits from the views and finds
no pin over 320 ps at any corner (worst ``_10548_/A1``, 289.9 ps at SS);
setup +40.17 ps at SS on ``trig_in`` into ``u_seq.playing``, hold +12.33 ps
at FF on ``trig_in`` into ``u_seq.start_stage[0]`` (s20 on e4: +41.4 and
+8.75 ps); drop 1.47% on VDD (at the replica's first buffer) and 0.84% on
VSS; 147.0 mW; clock slew 40.9 ps; drc on 269 of the 1,344 windows, where
210,097 markers lie in the 16 rules that stock blocks break too and are not
judged. Run v1 recorded these figures in ``runs/signoff.csv``, and the
release run r3 on n6 passed at the release bars against them (31 checks,
``release_top_r3.txt``).
