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
