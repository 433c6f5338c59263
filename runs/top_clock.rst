Top clock alignment across corners (probe of p10, trials c1 and c2, run n2)
===========================================================================

The top's clock step aligns the tiles' registers with its own: the mean of
the eight tile clock pins plus the tile's own tree (from its timing view)
against the mean of the top's ``clk`` registers. Run p10 did that at the slow
corner only. Its own flat timing then missed (setup -4.8 ps at SS on
``trig_in``, hold -26.1 ps at FF on four output ports and two of tile 0's
input registers), because flat, the port budgets count from a register near
the mean of all 38,124 registers, which are nearly all inside the tiles.

Probe of p10
------------

Mean clock latency of each group in flat ``sta`` on the final netlists of
p10 and t12 with their extracted parasitics, one corner a session, and the
tile clock pins on the top alone with the tile's view of the same corner:

=========================  =========  =========  =========
group                      SS (ps)    FF (ps)    FF / SS
=========================  =========  =========  =========
top registers (908)        637.5      359.7      0.56
tile registers (37,216)    675.7      455.6      0.67
tile clock pins            389 - 419  275 - 300  0.71
tile's own tree (view)     256.0      159.8      0.62
=========================  =========  =========  =========

The two branches stood 38 ps apart at SS and 96 ps at FF. The tile branch
shrinks less from SS to FF because its strip along the north edge had
stretches of 128 to 141 um between buffers, each taking 86 to 90 ps at SS
and 66 to 68 ps at FF, mostly wire. The top's register tree is mostly cells
(the tree builder's buffers, the sequencer's clock gate and the BUFx2 delay
cells of the alignment).

Trials on p10's placement
-------------------------

Both trials ran the clock step of the current flow on a copy of p10's placed
database (``3_place.odb``, tile views of t12), at 4 threads.

c1
  The strip is repeated at most every 40 um (17 buffers from the port to a
  tile pin), and the alignment judged at both corners, stopping where the
  two corners' gaps change sign. The strip made the tile pins later (520 ps
  at SS on the placement estimate) without changing the ratio much: tile
  branch 0.64, register branch 0.55. The step stopped at -8.6 ps (SS) and
  +55.0 ps (FF).

c2
  As c1, but the delay stops where the two gaps are about equal and
  opposite (their sum within 15 ps), which is the least that the worse
  corner can get with branches that scale differently:

  ====================  ============  ============  =====================
  trial                 SS gap (ps)   FF gap (ps)   hold buffers at CTS
  ====================  ============  ============  =====================
  p10 (flat, routed)    +38           +96           3,822
  c1 (placement)        -8.6          +55.0         3,305
  c2 (placement)        -43.7         +35.4         3,104
  ====================  ============  ============  =====================

  The gap is the tiles' registers minus the top's. Global route of c2
  repaired setup to +0.05 ps with no overflow, and added 27 hold buffers.

With a gap of g at a corner, flat timing moves an input port's setup slack
by -g and an output port's hold slack by -g against sign-off's, where the
reference is a top register. On p10 that was -38 ps (SS) and -96 ps (FF);
with c2 it is +44 ps and -35 ps. The branches still do not track: a register
tree built of the same cells and wire lengths as the strip and the tile's
tree would be needed for that, and it is not built.

Hold margin
-----------

On p10 the worst hold path into tile 0 read +40.0 ps at global route,
+0.35 ps in the flow's final report and +3.9 ps in sign-off (s13, FF). A
probe of every FF hold endpoint under 80 ps, global route estimate against
s13's extracted wires, gave the loss by class:

=================  =========  ===========  ============
endpoints          count      worst (ps)   median (ps)
=================  =========  ===========  ============
tile inputs        288        -40.6        -13.6
top registers      2,380      -22.5        -1.4
ports              15         -19.3        -7.9
SRAM pins          67         -9.7         -1.6
=================  =========  ===========  ============

The flow now repairs to 30 ps everywhere and, through a clock uncertainty
of 23 ps that only the flow's reading of the SDC sets at the tile clock
pins, to 45 ps into the tiles.

Result on the frozen outlines (run n2, sign-off run s15)
--------------------------------------------------------

The clock step ended at -37.2 ps (SS) and +36.6 ps (FF) on the placement
estimate.

==========================  ===========  ===========
figure                      p10, s13     n2, s15
==========================  ===========  ===========
hold buffers at the tree    3,822        1,755
hold buffers, all           4,012        1,795
top cell area (um2)         1,323.8      1,169.4
placed and routed cells     12,063       9,885
sign-off setup, SS (ps)     +36.2        +27.5
sign-off hold, FF (ps)      +3.9         +15.1
flat hold, FF (ps)          -26.1        +10.6
flat hold, SS (ps)          +30.1        -25.4
flat setup, SS, top (ps)    -4.8         met
==========================  ===========  ===========

The fast corner now passes flat, and the slow corner misses hold on two
input ports into the top's own registers (``runs/own_checks.rst``). The
routed clock differs from the placement estimate that the step balanced:

=======================  ================  ================
mean arrival (ps)        estimate, SS/FF   routed, SS/FF
=======================  ================  ================
tile clock pins          512.2 / 329.1     445.7 / 286.0
top registers            807.7 / 454.4     780.2 / 440.3
tiles' registers - top   -37.2 / +36.6     -76.2 / +7.6
=======================  ================  ================

The repeated strip routed 66 ps (SS) and 43 ps (FF) faster than its
estimate (``set_wire_rc -clock -layer M5``), while the register tree came
within 28 ps. A balance judged on the strip's global routes, or a register
tree that tracks the tiles' branch, is the next step.

A replica of the strip (trial c3)
---------------------------------

The two branches differ in kind: the tiles' branch is the strip (buffers
every 40 um and their wire) and the tile's own tree, the top's registers'
branch was the tree builder's tree and the delay cells of the alignment
(29 BUFx2 in n2, 18 ps each at SS and 10 ps at FF). Delay cells matched to
the strip at one corner do not follow it to the other, nor follow the
strip's routed wire when it differs from its estimate.

The clock step now feeds the register trees from a replica of the strip's
path to tile 0: the same 17 buffers (BUFx12f, the BUFx16f root, the
BUFx8 pair buffer), in the same order, with the same wire between each two
(661.8 um in all), laid out eastwards in the north band from the strip's
root, turning at one of its buffers and coming back west on another row,
to end 19.7 um from the west edge above the register trees' roots. The two
branches then differ only by the register tree against the tile's own
tree, and an error in the strip's estimate is the replica's too. A hook
ahead of the global route (``flow/dpd_top/grt_align.tcl``) routes the top
globally, reads both corners' gaps on those routes, and delays the early
side until both are within 10 ps.

Trial c3 ran this clock step on a copy of n2's placement (tile views of
n1), then the global route and the detailed route, at 4 to 6 threads:

=================================  =============  =============
gap, tiles' registers minus top's   SS (ps)        FF (ps)
=================================  =============  =============
after the clock step (estimate)    +5.3           +0.7
global route (hook's reading)      -5.3           -8.2
=================================  =============  =============

No delay cell was needed at either step. Global route repaired setup to
+4.99 ps (n2 +4.89) with 29 hold buffers, after 1,795 at the tree (n2
1,755), and the route ended with no violation.

The mean arrivals were also read in a probe of its own on the routed
tops of c3 and n2, each extracted with the kit's rules in OpenROAD, one
corner a session, with the SDC's OCV derates, and the tile's tree taken
from its view: the gap came out at +7.6 ps (SS) and -0.4 ps (FF) on c3,
against -100.1 ps and -2.2 ps on n2 read the same way. That probe counts
the late derate on the top's registers but not on the tile's own tree, so
its figures lie some picoseconds below the clock step's; the corners now
track within 8 ps on c3, against 98 ps on n2.

Result on tile n3 (run n4, sign-off run s17)
--------------------------------------------

Run n4 built the top with the replica on the views of tile n3. The clock
step read the tiles' registers +10.1 ps (SS) and +3.7 ps (FF) from the
top's on the placement estimate, and the hook read -1.1 ps and -5.4 ps on
the global route, so neither added a delay cell. Sign-off run s17 passes
every check of the top's own (setup +26.4 ps at SS, hold +23.7 ps at FF,
against +27.5 and +15.1 ps in s15).

Insertion delays read on n4's final database with the parasitics that s17
extracted, one corner a session, midway between the early and the late
arrival, the tile's tree from its view (a probe, not a project script):

=======================  ==============  ==============  ==============
mean arrival (ps)        SS              TT              FF
=======================  ==============  ==============  ==============
top registers (900)      676.4           524.7           437.6
tile clock pins (8)      449.2           348.3           290.7
tile's own tree (view)   260.6           198.7           163.2
tiles' registers         709.8           547.0           453.9
gap, tiles minus top     +33.4           +22.3           +16.3
n2, same gap             -76.2                           +7.6
=======================  ==============  ==============  ==============

The corners now lie 17 ps apart, against 84 ps on n2: the branches track.
But routed, the top's registers came out about 80 ps earlier at SS than
the clock step's estimate (756.5 ps) and the tile pins 56 ps earlier
(505 ps), so the top's registers lead the tiles' by 33 ps at SS where the
global route had them level. Flat timing then moves the setup of the
input ports by about -33 ps: ``trig_in`` into ``u_seq.start_stage[0]``,
``u_seq.playing`` and ``u_trig.armed`` misses by up to 19.7 ps at SS
(``runs/own_checks.rst``), while s17, which counts from the top's own
registers, has them at +26.4 ps. The hold misses of n2 are gone (SS hold
+27.7 ps, shift +42.1 ps). What remains is an offset, not a spread: the
register trees below the replica route faster than their estimate. A
later register side would give these input paths setup and take the same
amount from the input ports' hold (+27.7 ps at SS, +10.3 ps at FF flat), so
the next step reads the alignment on extracted wires after the route and
weighs both; it is not built yet.

Alignment at the extracted scale (trial c4, run n5)
---------------------------------------------------

The offset of n4 is a ratio, not a constant. From the hook's global-route
reading to the extraction, every top-side latency shrank by the same
factor at both corners: the tiles' clock pins from 526.3 to 449.2 ps (SS,
0.854) and from 340.1 to 290.7 ps (FF, 0.855), the top's registers from
788.0 to 676.4 ps (0.858) and from 508.7 to 437.6 ps (0.860). The tiles'
own tree (260.6 and 163.2 ps) comes from their views, which are already
extracted, and does not shrink. Two sides level on the estimate therefore
end apart by the tree times (1 - 0.856): 37.5 ps at SS and 23.5 ps at FF,
against the 33.4 and 16.3 ps measured. The hook now compares the pins plus
the tree divided by 0.856 with the registers, on the global routes, so that
the two sides meet once extracted.

Trial c4 ran this on tile e3's views. The hook read +42.8 ps (SS) and
+22.0 ps (FF) and stopped openroad with signal 8 in
``dpl::Opendp::pointOffMacro`` at its first ``insert_buffer``, which
legalizes the new buffer with a detailed placer that this session had not
set up (n4's hook inserted nothing, so it never met this). The hook now runs
``detailed_placement`` on the legal tree first, which moves nothing.

Run n5 (flow ``d793484``) built the top on tile e3's views:

==================================  ===========  ===========
gap, tiles' registers minus top's   SS (ps)      FF (ps)
==================================  ===========  ===========
after the clock step (estimate)     +8.7         +3.7
global route, scaled tree           +39.9        +20.8
after 1 delay buffer                +14.8        +6.8
after 2 delay buffers               -3.1         -3.2
==================================  ===========  ===========

Both delay buffers (BUFx2) went on the register side, between the port and
the replica. Global route then repaired to +9.07 ps with 31 hold buffers
(n4: +9.20 ps, 56) and no overflow.

Insertion delays read on n5's routed database (before its slew stage,
which touches no clock net), extracted in a session of its own with the
kit's rules, one corner a session, midway between the early and the late
arrival, the tile's tree from its view (the same probe as for n4, not a
project script):

=======================  ==============  ==============
mean arrival (ps)        SS              FF
=======================  ==============  ==============
top registers (900)      719.5           461.5
tile clock pins (8)      445.6           288.7
tile's own tree (view)   259.8           162.8
tiles' registers         705.4           451.5
gap, tiles minus top     -14.1           -10.0
n4, same gap             +33.4           +16.3
=======================  ==============  ==============

The gap has changed sign and fallen to 10 to 14 ps, with the top's
registers now the later side. The scale overshoots because the two delay
buffers that the hook added are cells, whose delay does not shrink with
the wires: the register side shrank by 0.867 from the hook's reading
(829.6 to 719.5 ps at SS), the tile pins by 0.852. Flat timing on n5 is
the proof of what this gap does to the paths across the levels.

Sign-off run s20 (on e4, which is n5 with its slew stage) passes with the
top's registers behind the tiles': setup +41.4 ps at SS (s17 +26.4 ps) and
hold +8.75 ps at FF (s17 +23.7 ps), both on ``trig_in`` into
``u_seq.playing`` and ``u_seq.start_stage[0]``. Flat timing passes at both
corners in both modes; its thinnest figure is the same input hold at FF,
+2.8 ps (``runs/own_checks.rst``). A scale that left the sides level once
routed would split that hold and the setup of these paths more evenly; the
cells that the hook adds shrink less than the wires, which the ratio does
not yet count.

Run n6 (the top again on views with a transition limit)
-------------------------------------------------------

Run n6 built the top again from the floorplan on e3's views, which now
carry a 320 ps transition limit on every input pin (``runs/top_route.rst``).
The clock step and the alignment gave the same result as on n5: two delay
buffers on the register side, and at global route the top's registers at
828.0 ps (SS) and 530.9 ps (FF) against the tiles' 826.5 and 528.4 ps.
Read the same way as n5 (extraction of n6's routed top in a session of its
own, one corner a session, midway arrival):

=======================  ==============  ==============
mean arrival (ps)        SS              FF
=======================  ==============  ==============
top registers (900)      718.0           461.1
tile clock pins (8)      445.6           288.7
tiles' registers         705.4           451.5
gap, tiles minus top     -12.6           -9.6
n5, same gap             -14.1           -10.0
=======================  ==============  ==============

The top's sign-off in run m2 reads hold +12.33 ps at FF on ``trig_in`` into
``u_seq.start_stage[0]`` (s20: +8.75 ps), and flat timing +6.9 ps as the
worst hold at FF (e4: +2.8 ps); the overshoot of the scale is still there,
a little smaller.
