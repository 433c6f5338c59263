Trial: a copy of the term positions in each phase pair (run k1)
================================================================

The routed tile's setup misses (runs t10 and t11) all start at the kernel's
active term positions, which every term decode of all twelve phases reads,
and reach the far pairs through three to five load buffers in series. Run k1
tried one change of the RTL, in a build of its own:

- ``dpd_tile_kernel`` passes out the loaded (shadow) positions instead of
  the active ones, so the position bits of its active set have no load and
  synthesis drops them;
- ``dpd_tile_pair`` (kept as a block, fenced between its two phases) holds
  an active copy of the positions, reset with the kernel's set and loaded
  from the shadow set on the same swap.

The outputs are those of the committed RTL, cycle for cycle: ``make bench``
passed all 12 runs on it. The change is not committed; the layouts and
figures of this pass come from the RTL without it.

Through global route at 4 threads (the committed tile uses 8):

======================================  ===============  ===============
figure                                  t7 to t9         k1
======================================  ===============  ===============
cells after synthesis                   43,893           46,210
area after synthesis                    5,628 um2        5,848 um2
setup after placement and repair        -4.0 ps          0.0 ps
setup after the tree and repair         -0.7 ps          +6.1 ps
hold buffers from the tree's repair     2,481            2,589
setup at global route, before repair    -68.6 ps         -88.4 ps
endpoints failing there                 394              63
setup at global route, after repair     +0.5 ps          +3.8 ps
overflow                                0                0
utilization at global route             51%              53%
======================================  ===============  ===============

The worst path before each repair is now the load of a far pair's copy from
the shadow set, one register to one register, which the repair buffers. The
broadcast into the adder trees is gone from the worst paths.

Costs: 2,317 more cells, which takes the tile further over its 24,000-cell
estimate, and 2 points of utilization. The copies add 360 flops net (432
copied, 72 active position bits dropped) with their swap and reset logic;
where the rest of the cells come from was not traced.

The detailed route of k1 (the flow's own, at 4 threads and low priority)
ended with no violation. Read in a session of its own, with parasitics
extracted by the platform's RCX rules and the ``func`` constraints at both
corners:

======================================  ===============  ===============
figure, after detailed route            t10              k1
======================================  ===============  ===============
setup WNS                               -12.3 ps         -4.1 ps
setup TNS                               -164 ps          -45 ps
hold WNS                                -11.8 ps         -26.0 ps
pins over the slew limit                85               46
======================================  ===============  ===============

The worst setup endpoints of k1 are the copies of pair 5, the farthest from
the kernel column, loaded from the shadow set
(``g_pair[5].u_pair/term_positions[49]`` and others): one register to one
register with only wire and buffers between. Its worst hold endpoints are
again the ``tile_index`` inputs into ``index`` (``index[2]`` -26.0 ps,
``index[1]`` -13.2 ps), as in t10. k1 has had no ``signoff`` run.

Adopted (run t12)
-----------------

The copy is now the tile's RTL (commit ``9a79964``). Run t12 took it
through the flow at 8 threads: 46,210 cells synthesized, global route with
no overflow and +1.7 ps after repair, and a detailed route with no
violation whose figures, read by the ECO round before it repairs anything,
equal k1's (setup -4.09 ps, TNS -45.2 ps, hold -26.0 ps, 46 slew pins): the
flow repeats exactly at a fixed thread count. The ECO round then repaired
them (``tile_route.rst``), and the tile's ``signoff`` run passed every check
but ``record``, whose figures stood for t10's RTL.
