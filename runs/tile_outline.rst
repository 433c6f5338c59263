Tile at the frozen outline (runs n1 and e2)
===========================================

The tile's outline is fixed at RTL freeze from the placed cell area of run
t12 (6,281 um2) at 54% utilization: 62.262 x 195.75 um, against the
66.636 x 195.75 um of the earlier layouts. Run n1 took the frozen RTL
(``9a79964``) through the flow at that outline, with the 70 ps input hold
window (``constraints/dpd_tile.sdc``), at 8 threads.

Run n1
------

=====================  ===============================  ==================
stage                  result                           time
=====================  ===============================  ==================
floorplan, placement   53.4% placed (6,209 um2 in       10 min
                       11,635 um2 of core)
clock tree             setup +1.6 ps after repair,      3 min
                       3,680 hold buffers (t12: 2,589)
global route           setup +2.07 ps, TNS 0, no        8 min
                       overflow (M2 48%, M3 45%)
detailed route         0 violations                     44 min
ECO round              setup -14.97 ps, TNS -78.9 ps,   45 min
                       hold +8.7 ps, 8 slew pins
final report, GDS      setup -14.97 ps                  4 min
=====================  ===============================  ==================

The hold buffers grew by 1,091 with the wider input hold window; they take
4.19% of the tile's cell area (limit 8%). Routed utilization is 57.3%.

The ECO round read the routed tile at -29.3 ps (TNS -544.8 ps), repaired
it on the extracted wires to +5.0 ps, and routed the whole tile again. The
new wires moved five endpoints back under zero, all ``dac_code`` registers
of pair 5, phase 1, on the synchronous reset that ``u_bus/rst_n_out``
broadcasts to every phase::

    u_bus/rst_n_out$_DFF_P_/QN       370.9 ps  (clock 304.9 ps)
    wire6762 ... wire10692           804.7 ps  seven BUFx24 in series
    wire6755/Y                       992.1 ps  +187.3 ps, 77 loads on the net before it
    .../u_phase/dac_code[2]/D       1119.8 ps  required 1104.9 ps

The repair built the broadcast as a chain of buffers with branches off it,
not as a tree, and the last stretch to pair 5 is a long wire. The launch
register, on the tile's ungated branch, is clocked 41 ps after the phase's
gated registers.

Second ECO round (run e2)
-------------------------

Each round routes the whole tile again, and round one lost 20 ps between
its repair and its routed result, so a second round (stage ``tile-eco2``,
tried and then taken out of the flow) ran on the first's block to a setup
margin of 20 ps. It repaired the tile to +25.3 ps on the extracted wires,
adding 31 cells (a rebuffer ``wire10872`` on the same broadcast, four clones,
nine slew buffers and 18 hold buffers), and routed it again in 45 minutes
with no violation. The result was worse:

=============  ==============  =============  ===========  ==========
run            setup (ps)      TNS (ps)       hold (ps)    slew pins
=============  ==============  =============  ===========  ==========
n1, routed     -29.31          -544.8         -23.92       98
n1, ECO        -14.97          -78.9          +8.74        8
e2, 2nd ECO    -49.88          -485.4         +9.76        12
=============  ==============  =============  ===========  ==========

The same five registers failed, now behind ``wire10872``, whose net of 75
loads takes 196.6 ps to reach ``wire6755``. The round's log shows why its
repair cannot be trusted on such nets::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The round reads the extracted wires, but a net that its repair creates or
splits has none, and the resizer then times it with wire load models, which
give no wire delay. A rebuffer of a long, heavily loaded net therefore looks
like a gain and routes as a loss. The tile stays at run n1, listed pending
with its cause. A fix at the cause would build the reset broadcast as a tree
at placement (a fanout limit on the broadcast, or a reset register in each
pair), and let the ECO's repair time new nets on their global routes.

Third attempt (run n3)
----------------------

Run n3 took the same RTL and outline through the flow again with two
changes, each at a cause found in n1 and e2 (flow ``34dc35f``, 8 threads):

* The reset and the swap broadcasts are built as buffer trees before the
  placement's repair (``flow/lib/broadcast_tree.tcl``). Every net of more
  than 256 loads, scan enable left out, is split by where its loads were
  placed into clusters of at most 32 loads, each behind a BUFx6f at its
  centre, and those buffers are grouped six to a BUFx12f up to the driver:
  the swap (``aligned_swap``, 1,164 loads) got 64, 16 and 4 buffers, the
  reset (627 loads) 32, 8 and 2. In n1 the routed tile's 32 failing
  endpoints were all on these two nets (9 on the reset, 23 on the swap,
  each through seven to ten BUFx24 in series).
* The ECO round takes up every wire, routes the whole tile globally and
  then repairs with the parasitics source ``detailed_routing``: unchanged
  nets keep their extracted wires, and a net that the repair creates or
  changes is timed on its global route instead of on wire load models. A
  probe of that repair on n1's routed tile ended at +8.68 ps with 10 hold
  buffers and no EST-0027, where n1's round had ended at +5.0 ps with 124.
  Its setup margin is 15 ps.

=====================  ===============================  ==================
stage                  result                           time
=====================  ===============================  ==================
floorplan, placement   placed cell area 6,278 um2       10 min
                       (n1 6,272)
clock tree             3,653 hold buffers (n1 3,680)    4 min
global route           setup +3.20 ps, no overflow;     8 min
                       101 endpoints under zero before
                       the stage's repair (n1 243)
detailed route         0 violations; setup +0.52 ps,    45 min
                       hold -14.22 ps, 48 slew pins
                       (n1 -29.31 ps, 98 slew pins)
ECO round              79 buffers on 42 nets for slew,  52 min
                       8 resized, 135 hold buffers, no
                       setup repair (RSZ-0098); routed
                       again with 0 violations: setup
                       +25.20 ps, hold +6.72 ps, 2 slew
                       pins
final report, GDS      setup +24.52 ps                  5 min
=====================  ===============================  ==================

At global route the reset and swap paths are no longer among the 85
endpoints under +30 ps at SS; those are all in the alignment line's
window registers into the phases' first compressor level. The whole-tile
route of the ECO round moved the worst setup by +24.7 ps here, where n1's
moved it by -20 ps: a round that routes the block again carries that much
noise either way.

The two pins left over the slew limit are the ends of one net: the
inverter ``g_pair[2].g_phase[0].u_phase/_2520_`` (INVx1 at y = 121 um)
drives the DAC port buffer ``output327`` at the south edge, 115 um away,
at 323.9 ps on its output and 348.6 ps at the buffer (SS, the round's own
extraction).

Sign-off run s16 on n3 passes ``slack`` at every corner and mode (setup
+24.49 ps at SS, hold +10.3 ps) and 25 other checks, ``goals`` among
them; only ``electrical`` stays open, on those two slew pins, which stand
in ``signoff/pending``. Power is 12.41 mW (s14: 12.40 mW).

The ECO round's new form was tried first in probe q1, on n1's routed tile,
up to its repairs. Two other forms had failed there: reading global-route
estimates under the extracted parasitics stopped with EST-0104
(inconsistent parasitics state), and setting the source to
``detailed_routing`` without a fresh global route stopped with RSZ-0074
(no global route to the pins of a rebuffered net), since the routed
database holds no global routes.

Probe q2 tried the slew fix on a copy of n3's final database: the
inverter swapped to INVx3 in place, legalized, its nets' wires taken up and
routed again with every other wire kept. At 2 threads the probe's 40 minute
time-out stopped it at half of the router's first pass, which walks the
whole tile however few nets are open. At 8 threads (beside other runs) the
route ended with no violation after 23 minutes. Read in a session of its
own (the kit's extraction rules, written and read back as SPEF, slow corner
alone), the changed database has no pin over the slew limit, setup +26.53
ps and hold +27.1 ps, where n3's final database read the same way gives the
two pins at 348.6 and 323.9 ps and setup +25.20 ps. A first reading
without writing and reading the SPEF back had left the wires unannotated
(setup +81.7 ps, hold -36.5 ps, no slew pin on either database) and was
discarded. The fix is not in the flow yet: it becomes a scripted stage
after the ECO round, the tile is signed off again, and the top is built
again on the new views. The setup row is closed.

Slew stage (run e3) and sign-off run s18
----------------------------------------

The fix of probe q2 is now a stage of its own after the ECO round
(``make tile-slew``, ``flow/lib/eco_slew.tcl``). It reads the round's
database with the SPEF of the round's closing extraction, takes each net
with a pin over 300 ps (the library's limit is 320 ps), and gives its
driver the smallest equivalent cell of the same family and threshold that
brings the net under 300 ps on those wires. Every other cell is LOCKED
while the resized ones are legalized, only the nets on their pins lose
their wires, and the router routes those nets alone. It writes the
database before any extraction of its own, since an extraction drops the
router's patch rectangles from the wires in memory.

Run e3 took n3's ECO database through the stage and the final report at 8
threads:

=====================  ===============================  ==================
step                   result                           time
=====================  ===============================  ==================
slow nets found        1 (``net326``, 348.6 ps at       
                       ``output327/A``)
resize                 ``_2520_`` INVx1 to INVx2 (the   
                       smallest that fits): 214.7 ps
                       on the same wires
legalization           1 cell moved, no locked cell
detailed route         2 nets, 0 violations             27 min (stage)
closing extraction     setup +26.53 ps, hold +27.12 ps
                       (SS), 0 slew, 0 capacitance
final report and GDS                                    5 min
=====================  ===============================  ==================

Most of the 27 minutes is the router's first pass, which walks the whole
tile however few nets are open (probe q2: 23 minutes for the same two
nets).

Sign-off run s18 on e3 passes every check with nothing pending: **SIGNOFF
PASS dpd_tile**, 27 checks passed, ``electrical`` among them (13 of 13
items), setup +25.96 ps at SS, hold +10.3 ps, power 12.41 mW, 26 minutes at
6 cores (excerpt in ``signoff_tile_s18.txt``). The row of the two slew pins
is gone from ``signoff/pending``.
