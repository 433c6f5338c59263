Tile placement at 889 ps (run t4)
=================================

The tile at ``TERMS`` = 6 was placed on its 66.636 x 195.75 um outline with
the phase stripes as placement regions, at the slow and fast corners with
5% OCV and ideal clocks. Detailed placement reported::

    detailed place report_wns
    wns max -252.14
    detailed place report_tns
    tns max -116374.22
    Design area 6053 um^2 48% utilization.

The worst path runs from a symbol input register through the alignment
output to a stage-1 register of phase 7:

=================================================  ==========
point                                              arrival ps
=================================================  ==========
``u_bus/symbols[17]`` clock to output              70
alignment bypass (AO21x2, 12 loads)                159
nine buffers in a chain, repair_design's slew fix  476
window select, multiple select, negation           698
negation sign, XNOR2x2 driving 15 loads            781
INVx1 driving 12 loads, 240 ps slew                937
3:2 level into the register                        1091
=================================================  ==========

Two causes dominate. Each aligned window bit feeds the term selects of up to
nine phases (about 170 pins across nine stripes), and the slew repair strung
its buffers in a chain 300 ps long instead of a tree. The sign of each
negated operand drives 15 XOR gates through a minimum inverter, which only
timing repair resizes, and the flow runs that repair after the clock tree.

Fixes that follow: timing repair after the tree (which rebuffers and sizes),
and, if that leaves stage 1 short, a copy of the alignment output register
for each pair of phases, so that each copy drives two stripes only.

Not run here: the clock tree, timing repair after it, and global routing.
