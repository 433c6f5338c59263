Top placement at 889 ps (run p1)
================================

The top was placed at full size, 669.276 x 200.61 um, with the eight tiles
as macros (views written from the placed tile of run t4, one corner per
session) and the eight SRAMs, at the slow and fast corners with 5% OCV,
10% on the SRAMs and ideal clocks. It meets the period:

==========================  ===========  ===================================
group                       slack (ps)   what dominates
==========================  ===========  ===================================
``trig_in``                 +118.1       490 ps input budget, port buffer
                                         and the trigger logic
markers                     +191.7       to ``marker_out[1]``
DAC ports                   +208.1       tile clock to ``dac_code`` 314 ps,
                                         port buffer 29 ps
tile scan chains            +416.9       to ``scan_out``
launch to tile 0            +579.9       ``u_seq.read_register`` to
                                         ``u_tile0/sym_in``
tile-to-tile hops           +608.4       tile clock to output 190 ps
crossings                   +370.2       889 ps bound
SRAM inputs and outputs     +477.7
==========================  ===========  ===================================

Hold is +40.7 ps and ``shift`` has +7,176 ps. The top's own cells fill 977
um2, 84.9% of the core with the macros.

The kernel store's beat select, which fans out to about 320 flops, is the
path that moves with placement: it was -98.9 ps and then -29.3 ps with the
earlier 79.92 um tile, and is +285 ps now.

Not run: the clock tree (one trial showed 650 to 860 ps of insertion and
matched the tile clock pins to 12 ps), routing and the final report. The
tile views carry no insertion delay yet, so the top has to be balanced again
against views written after the tile's tree.
