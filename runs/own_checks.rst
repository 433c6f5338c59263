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
