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

On the routed tile (run t10)
----------------------------

=====================  ==================  ==========================================
check                  input               result
=====================  ==================  ==========================================
tile targets           6_final.odb         pass: utilization 51.0% (6,363 um2 of
                                           cells in 12,482 um2 of core, taps left
                                           out), SLVT 0 of 45,258 cells, hold
                                           buffers 2,497, 182 um2 or 2.86%
scan shift, tile       6_final.odb         pass: 8 chains of 536 to 537 flops,
                                           665 to 666 bits checked on each
=====================  ==================  ==========================================

Two checks that the flow itself makes were seen to fail once:

- The route stage's violation count (``route_violations`` in
  ``flow/flow.mk``) failed on the top's stopped detailed route of run p3
  (``route: FAIL detailed route ends with '6' violations``) and on a missing
  log, and passed on the tile's route of run t10.
- The ECO round's port check failed on the database of its second attempt,
  where an old net kept a port's name (``eco: FAIL net scan_out[0] has the
  name of port scan_out[0], which is on port_net_0``), and passed on t10.
