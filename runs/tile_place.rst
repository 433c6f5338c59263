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

A first fix copied the alignment output once per pair of phases. Placed
again, stage 1 was worse (-495 ps before repair), and the worst path now
started at the registered ``tile_index``::

    index[2]$_DFF_P_/QN                   80.8
    u_align bypass select, three BUFx24   283.5
    u_align/_1180_ (OA21x2, 12 loads)     465.0
    six buffers in a chain                762.4
    phase logic to the 3:2 level          1303.2   slack -477.8

The last tile takes its window straight from its input register, so every
window bit passed a bypass multiplexer whose select fans out across the
tile, and each multiplexer output still drove two stripes through a chain of
buffers. While ``tile_index`` was a port with a relaxed bound this path was
hidden.

The fix removes the bypass. The alignment line gained its eighth stage, which
every tile passes (8 - k cycles in tile k), and that last stage is copied once
for each phase, so a copy drives only its own stripe and comes straight from
a register. This takes one of the three spare pipeline stages: the latency is
16 cycles against the specification's 18. It adds 216 flops less the 40 of
the old last stage.

Placed again (run t5), with a repair of the worst fifth of the endpoints
after placement:

=======================  ============  ===========
figure                   t4            t5
=======================  ============  ===========
WNS before repair        -252 ps       -130.8 ps
WNS after placement      -252 ps       -28.2 ps
TNS after placement      -116.4 ns     -0.37 ns
failing endpoints        2,026         54
synthesized cells        43,621        43,906
=======================  ============  ===========

Stage 1 is now within the goal of about 5% of the period (45 ps) at the
slow corner with ideal clocks. The netlist of t5 still held only 40 of the
216 copy flops, because synthesis merged copies with equal inputs, and the
worst path ran from the copy of phase 7 into phase 11. The copies now carry
a keep attribute, which a Yosys run of the alignment unit alone shows to
hold all 216 flops (496 with the line, against 320 without it).

With the copies kept (run t7) the placed tile reaches WNS -4.0 ps and TNS
-14.9 ps after the placement repair, against -51.7 ps before it, at 43,893
cells and 49% utilization.
