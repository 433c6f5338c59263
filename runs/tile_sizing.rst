Tile sizing and the choice of TERMS
===================================

The plan estimated 24,000 cells and about 2,500 flops for one tile at
``TERMS`` = 10, on an outline of about 48 x 144 um at 54% utilization. The
first syntheses showed the tile at about twice that for every ``TERMS`` in
the accepted range of 6 to 14, so ``TERMS`` was set to 6, the value nearest
the estimate.

Trial synthesis (run t1)
------------------------

Yosys with ``read_slang``, the ASAP7 LVT libraries at SS, ABC mapping with a
Kogge-Stone adder map, and OpenSTA with ideal clocks and no wires:

=====  ======  ==========  =====  =======================
TERMS  cells   area (um2)  flops  worst slack, stage 1
=====  ======  ==========  =====  =======================
10     45,898  6,420       5,051  +266 ps
8      39,886  5,603       4,567
6      34,202  4,761       4,071  +293 ps
=====  ======  ==========  =====  =======================

One phase holds 321 flops at ``TERMS`` = 10 (254 at 6). Only the window and
term select, the conditional negation and one 3:2 level fit ahead of the
first phase register at 889 ps at SS (stage 1 alone is about 600 ps of
logic there), so that register holds 265 bits of carry-save rows per phase.
The shadow and active kernels add 2 x (90 + 22 ``TERMS``) bits. The plan's
2,500 flops assumed that the whole reduction tree fitted in the first stage.

A first version that broadcast the x1, x3, x9 and x27 multiples from each
pair of phases took about 400 ps in the x9 and x27 adders and left stage 1
with under 105 ps of slack at 54,500 cells. Each pair now forms only x1 and
x3, and a phase adds a copy shifted left by 3 where two or more factors are
±3.

Flow synthesis (runs t2, t3)
----------------------------

The flow maps without ABC (``-noabc``, no adder map), which is faster after
placement and gives more cells:

=====  ======  ==========  ================================
TERMS  cells   area (um2)  RTL
=====  ======  ==========  ================================
10     67,155  8,183       before the phase rewrite
6      43,621  5,561       as committed, 4,071 flops
=====  ======  ==========  ================================

The tile at ``TERMS`` = 6 stays under the specification's ceiling of 48,000
cells and its 1.5 times margin for the synthesized netlist. It is 82% over
the estimate of 24,000. Nothing was padded or cut to move the count.

Outline
-------

The outline follows the cell area of run t3, with room for scan, buffering
and the clock tree: 66.636 x 195.75 um (1:2.94), 48% utilized after
placement (run t4) before the clock tree and timing repair add their cells.
The top grows with it to 669.3 x 200.6 um.
