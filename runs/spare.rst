Release 1.2 spare cells
=======================

Release 1.2 places spare cells into the routed databases of the tile of
release 1.0 (run e3) and of the ECO'd top of release 1.1 (run b2), with the
stage in ``flow/spare`` (``make spare-tile``, ``make spare-top``). Runs sp1
and sp2 are the tile's stage, t1, t2 and r6 the tile's sign-off runs, and
sp3 the top's stage (``make spare-top`` on ``722fd54``, with the tile of
sp2). Runs sp4 (tile) and sp5 (top) are the stage of commit ``7c914c6``,
whose clean-up route keeps the nets that the stage did not route (below),
with sign-off runs t13 and u2 and the tile's release run r8. Run sp6
(tile) is the stage of commit ``0bad184``, which keeps clock nets in
place (below), with sign-off run t14; the top's stage on that commit
(sp7) ended with its session before it finished, and trial x6 ran it on
sp4's tile views in a scratch folder.

Tile
----

.. list-table::
   :header-rows: 1

   * - item
     - sp1
     - sp2
     - sp4
     - sp6
   * - clusters (all full, each with a flop)
     - 65
     - 65
     - 65
     - 65
   * - spares and ties
     - 780
     - 780
     - 780
     - 780
   * - area of spares and ties
     - 86.2 um2
     - 86.2 um2
     - 86.2 um2
     - 86.2 um2
   * - fill removed, and put in the holes
     - 939, 741
     - 939, 741
     - 939, 741
     - 931, 719
   * - farthest logic cell from a cluster
     - 9.52 um
     - 9.52 um
     - 9.52 um
     - not read
   * - start cells moved, resized, removed
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - start nets rerouted
     - 104
     - 781
     - 760 with a new wire encoding, 501 with new shapes
     - 739 with a new wire encoding, 492 with new shapes
   * - leaf nets that take a spare flop
     - 65
     - 65
     - 65
     - 65
   * - nets over the spares' own metal
     - held
     - 428
     - 428 (425 with new shapes)
     - 420
   * - held nets in the way of the spare nets
     - 39
     - 11
     - 11
     - 10
   * - nets moved by the clean-up route
     - no clean-up
     - 277
     - 256 rewritten, none with new shapes
     - 244 rewritten
   * - route rounds
     - 2
     - 2, then the clean-up
     - 2, then the clean-up (16 violations left among untouched nets)
     - count not kept, then the clean-up (16 violations left among untouched nets)
   * - route wall time
     - 10 min
     - 23 min
     - 32 min
     - 36 min
   * - stage wall time
     - 14 min
     - 26 min
     - 35 min
     - 41 min
   * - setup at SS, start and result
     - +25.96 and +25.11 ps
     - +25.96 and +25.38 ps
     - +25.96 and +26.21 ps
     - +25.96 and +26.14 ps
   * - hold at FF, start and result
     - +10.30 and +10.04 ps
     - +10.30 and +10.10 ps
     - +10.30 and +10.10 ps
     - +10.30 and +10.05 ps
   * - sign-off
     - t1: FAIL (lvs, routing, drc)
     - t2 (below)
     - t13: PASS; r8: PASS at the release bars
     - t14: PASS
   * - fill kept in place under clock wires
     - no
     - no
     - no
     - 3,933
   * - clock nets with new shapes beyond the leaf nets
     - not read
     - not read
     - 5
     - 0
   * - largest clock-pin slew at TT, start and result
     - not read
     - not read
     - not read
     - 17.79 and 17.72 ps

The stage's start timing equals sign-off's on e3 (setup +25.96 ps at SS,
hold +10.30 ps at FF), because it extracts with the kit's rules and the
platform's cut resistances and reads the mode's constraints, whose input
budgets count from the register nearest the mean clock arrival, as
sign-off does. The spare flops move that register at both corners (at SS
from ``u_align/g_copy[9].window_last[4]`` to one of tile phase pair 2),
which the tile's budgets allow for.

Run sp1 routed the spare nets with every other wire held as special
wiring, and changed no other wire but the 39 that the router reported in
the way. Its sign-off run t1 failed three checks:

::

    FAIL  lvs          6 of 7 items passed
            fail shorts: 92 shorts: kern_out[22] to the inside of spare_r02c4_flop, kern_out[21] to spare_r02c4_tie, ...
    FAIL  routing      4 of 14 items passed
            fail rules/Corner_Spacing/M2: 58 ... aligned_window[71] and spare_r09c1_tie at 19.326 142.389 um ...
            fail rules/Lef58EolKeepOut/M2: 93 ... broadcast0_l0_26_net and inst:spare_r03c0_flop ...
    FAIL  drc          3 of 5 items passed
            fail rule/M2.S.6: 13 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...

The spares stand where fill stood, and wires that the fill allowed ran
over them on M1 and, over the flop, on M2. Held, those wires shorted
through the cells' own metal. The router also keeps no corner or line-end
spacing to special wiring. Run sp2 routes every net whose wire crosses a
spare's metal on its own layer again with the spare nets (428 nets), and
ends with one pass of the router over the whole tile with every net
regular, which repaired the 61 violations that the held route left by
moving 277 nets. That pass met no pin without an access point, the
router's known stop on a routed block (``clean.tcl`` would run it again
with that pin's net taken up).

Top
---

The top's stage takes the tile's GDS of sp2 and its timing views, written
again from the tile with spares; the tile's LEF abstract comes out equal
to the one that the top's database holds, so the top keeps its master.

.. list-table::
   :header-rows: 1

   * - item
     - sp3
     - sp5
   * - full clusters in the west end
     - 94 on a grid of 14.4 by 14.3 um; 4 grid points inside SRAMs left out,
       the others inside an SRAM moved to its edge
     - as sp3
   * - small clusters
     - 9 south and 9 north of the tiles (59.2 um apart), 3 east of tile 7
       and 3 in each of the 7 channels (65.3 um apart)
     - as sp3
   * - spare flops
     - 40, on 38 leaf nets of the top's own registers
     - 40, on 38 leaf nets of the top's own registers
   * - spares and ties
     - 1,368 (124.0 um2)
     - 1,368 (124.0 um2)
   * - farthest logic cell of the west end from a full cluster
     - 10.03 um
     - 10.03 um
   * - fill removed, and put in the holes
     - 962, 1,161
     - 962, 1,161
   * - start cells moved, resized, removed
     - 0, 0, 0
     - 0, 0, 0
   * - start nets rerouted
     - 354: 38 leaf nets, 123 over the spares' metal, 15 in the way, 178
       moved by the clean-up
     - 246 with a new wire encoding: 38 leaf nets, 123 over the spares' metal, 15 in the way, 70 rewritten by the clean-up; 175 with new shapes, none beyond the first three causes
   * - route rounds
     - 4, then the clean-up (59 violations to 0)
     - 4, then the clean-up (11 violations left among untouched nets)
   * - stage wall time
     - 44 min (route 42 min) at 8 threads, final report and GDS 1.5 min
     - 51 min (route 50 min) at 8 threads beside other runs, final report and GDS 1.5 min
   * - setup at SS, start and result
     - +35.27 and +34.34 ps, both on ``trig_in``
     - +35.27 and +34.64 ps, both on ``trig_in``
   * - hold at FF, start and result
     - +12.53 and +11.63 ps, both on ``trig_in``
     - +12.53 and +12.79 ps, both on ``trig_in``
   * - ``clk`` budget reference at SS
     - ``u_kstore.kernel_read[181]`` before, ``u_kstore.kernel_read[48]``
       after
     - ``u_kstore.kernel_read[181]`` before, ``u_kstore.kernel_read[60]`` after
   * - ``reg_clk`` budget reference at FF
     - ``u_regs.kernel_data[163]`` before, the spare flop
       ``spare_w05c5_flop`` after
     - as sp3

The stage's start timing equals sign-off's on b2 (b3: +35.27 ps setup and
+12.53 ps hold on ``trig_in``). The 40 spare flops move the registers to
which the input budgets are referenced, and at FF the register nearest the
mean ``reg_clk`` arrival is now a spare flop. ``trig_in`` loses 0.93 ps of
setup and 0.90 ps of hold, from the references and from its rerouted
neighbours. The stage's route rounds let go of 3, 4 and 8 held nets before
the fourth ended without a violation.

The clean-up route and the flat hold of sp3
-------------------------------------------

The own flat timing check on sp2 and sp3 (run o1) failed hold at FF by
1.74 ps at ``u_seq.start_stage[0]``, from ``trig_in`` (release 1.1:
+3.39 ps). Run d1 read the path out on b2 and on sp3. The data path and the
input budget's reference register are the same (data at 514.76 and
515.27 ps, reference clock at 425.63 and 425.90 ps); the capture clock
comes 5.65 ps later on sp3, 4.90 ps of it on one wire: the clean-up route
had moved the root net of the sequencer's clock (``clknet_0_sequencer_clk``)
off its straight M4 run onto a detour through M2, M3 and M5 beside the spare
cluster ``w06c4``, with 14 more cuts. No spare wire touched that net. The
pass had moved 178 nets that the stage did not route, clock root nets
among them, as the 1.1 ECO's route moved two nets of ``trig_in``'s path.

The detailed router rips up no net without guides. From commit
``052f84e`` on, the clean-up takes the guides off every net that the stage
did not route and gives them back after the pass, so those nets stay
regular wiring that the router keeps every rule to and never moves. Trials
on sp3's routed top (x1 with only the clock nets kept, x2 and x3 with every
untouched net kept) ended with 10 and 11 violations that no longer fell:
the router flags the root clock nets' M2 beside their drivers against the
supply rails, which ``drt::check_drc`` does not flag there, neither on b2
nor before the clean-up, and which sign-off's ``routing`` and ``drc`` checks
passed in release 1.1. sp3's clean-up had "mended" those by moving the clock
roots. The tile's first try (x4) left 16 of the same kind. The stage now
sorts what the router leaves (``flow/spare/markers.tcl``, tested by ``make
spare-markers-test``): a violation with a spare or a net of the stage in it
is the stage's and must go; the others stay as in the release database and
are listed in ``records/clean_left.tsv``, and sign-off judges the result.

Runs sp4 and sp5 keep the untouched nets: the tile's clean-up left 16 of
the router's violations and the top's 11, none with a net of the stage,
and no untouched net changed shape (``spare_geometry_tile.txt``,
``spare_geometry_top.txt``). The own flat hold at FF is +3.6 ps again
(run o2). The tile passes sign-off (t13) and its release run (r8).

What is open
------------

- The top's sign-off u2 fails ``clocks``: 60.04 ps of clock slew at TT,
  against 60 ps, on three flops of ``burst_clock_3_net``, the 48-flop leaf
  of release 1.1's burst logic (55.5 ps in b3). The route rounds found it
  in the way of a spare net and let it go in the third round; routed again,
  it grew from 45.95 to 52.94 um (53.81 um after the clean-up). Routed
  inside its start guides (trial x5) the net came out 54.45 um long, so
  that is no cure. Commit ``0bad184`` keeps clock nets in place: the fill
  under clock wires on M1, V1 and M2 stays while the spares legalize, a
  held clock net is never let go (the non-clock held nets within 1 um of
  the conflict are let go instead), the route and the clean-up fail rather
  than move one, and the judge reads the largest clock-pin slew at TT, SS
  and FF and fails over 60 ps at TT (``spare_clock_slew_check.txt``: it
  fails on sp5). The tile's sp6 changed no clock net beyond its leaf nets
  and passes sign-off (t14). On the top, trial x6 let go no clock net and
  read 57.87 ps at TT, at the tile 5 clock pin; the top's stage, sign-off
  and release run on that commit have not run to their end. No clock net
  met a spare net in sp6 or x6, so the path that lets a conflict's
  neighbours go has not run on a real database.
- The stage counts a net as rerouted when its wire's encoding changes, and
  the router writes back untouched wires in its own encoding (256 in sp4,
  70 in sp5, all with their shapes unchanged); ``scripts/spare_geometry.py``
  counts the nets whose shapes changed.
