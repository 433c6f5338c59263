Power figures (runs s13 and p10)
================================

Two power figures stand for the top of run p10. Sign-off run s13 reads
146.4 mW, and the project's own idle-to-full check reads 230.6 mW of
standard cells under load. Both are at the typical corner on the bench's
workload, but they count different cells over different windows, so
neither can be checked against the other directly. The lines they come
from, in sign-off's report and in the own check's log::

    PASS  power        4 of 4 items passed, 227 s
      total: 146.4 mW on the run test=workload, mode func, corner TT
      note: each dpd_tile counts with the 12.34 mW of its own run

    own-power: window load: total 255.8577 mW, SRAMs 25.2149 mW, standard cells 230.6427 mW
    own-power: window idle: total 4.6696 mW, SRAMs 2.1059 mW, standard cells 2.5637 mW

What each figure counts
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - sign-off power (s13)
     - own idle-to-full check (p10)
   * - window
     - the whole ``test=workload`` run, 0 to 5,127.8 ns: reset, loading
       the kernel and 32 rows over APB, the pattern playing, the idle
       window
     - load window 2,303.0 to 4,145.0 ns (1,842 ns, the pattern playing)
       and idle window 4,220.0 to 5,021.0 ns
   * - activity
     - sign-off's own zero-delay simulation of the top's final netlist,
       every one of 40,783 pins annotated
     - the own netlist bench's SAIF (Verilator, zero delay) of the top and
       the eight tiles, each cell pin taking its net's activity (98.9% of
       1,330,987 pins), the rest propagated
   * - corner
     - TT (0.7 V, 25 C)
     - TT (0.7 V, 25 C)
   * - parasitics
     - the top's extracted TT parasitics
     - none: pin capacitance and the 3 fF port loads only
   * - top's standard cells
     - counted, 2.81 mW
     - counted, 4.48 mW in the load window
   * - tiles
     - as macros, each at 12.34 mW, the power of the tile's own sign-off
       run s7 (``u_tile0`` on the same workload over the whole run, with
       the tile's extracted parasitics)
     - flat, every cell of the eight tiles, 226.2 mW in the load window
   * - SRAMs
     - counted: 10.86 mW from their typical-only Liberty plus an assumed
       4 mW for each ``fakeram_256x64`` and 5 mW for each
       ``fakeram7_64x256`` (34.0 mW), 44.9 mW in all, **estimate**
     - reported apart and left out of the ratio: 25.2 mW loaded and
       2.1 mW idle from the typical-only Liberty, **estimate**
   * - total
     - 146.4 mW, **estimate**, since it holds the SRAMs
     - 230.6 mW loaded, 2.56 mW idle, 1.11% (limit 15%), standard cells
       only

The static drop and the rail current of s13 (209.2 mA on each rail at
0.7 V) rest on the 146.4 mW, so they are estimates too.

Where the difference comes from
-------------------------------

The step from one figure to the other was measured by an analysis that no
committed script holds. The own check's netlist bench (netlists
of s12 on p10, tiles of s7) was run over the whole workload, 0 to 5,127 ns,
its SAIF was moved onto the cell pins as the check does, and sta summed
the power of each instance at TT with the kit's typical Liberty, split
into the top, each tile and the SRAMs. The same sum on the check's own load
SAIF gave 230.72 mW of standard cells against the check's 230.64 mW.

.. list-table::
   :header-rows: 1

   * - step
     - change (mW)
     - running total (mW)
   * - own check, standard cells, load window
     -
     - 230.6
   * - the same cells over the whole workload run (top 4.48 to 2.39 mW,
       tiles 226.2 to 86.2 mW)
     - -142.0
     - 88.6
   * - tile 0's figure standing for all eight tiles (10.96 mW against a
       mean of 10.78 mW, flat)
     - +1.5
     - 90.1
   * - the tile's own sign-off figure (12.34 mW) against tile 0 flat
       (10.96 mW), eight times
     - +11.0
     - 101.1
   * - the top's cells with extracted parasitics (2.81 against 2.39 mW)
     - +0.4
     - 101.5
   * - SRAMs from their typical-only Liberty over the whole run,
       **estimate**
     - +10.9
     - 112.4
   * - SRAMs' assumed 4 and 5 mW, **estimate**
     - +34.0
     - 146.4

The window is the main part. The tiles draw 28.3 mW each while the
pattern plays and little outside that window, and the load window is 36%
of the workload run, so the whole-run average of the tiles is 38% of their
load figure. The tiles' sign-off figure is 11.0 mW (13%) above the flat
one. The flat check reads no wire capacitance while the tile's sign-off run
reads its extracted parasitics, and the top's own cells differ by a like
share (17%) between the two, so the wires are the likely cause, but the
difference was not split further. The SRAMs' Liberty power over the whole
run is the same in both analyses (10.85 mW flat, 10.86 mW in s13), and in
the load window it is 25.2 mW.

Flat power of each tile, standard cells, from that analysis:

=======  ==========================  ==========================
tile     whole run (mW)              load window (mW)
=======  ==========================  ==========================
0        10.96                       28.75
1        11.05                       28.98
2        10.88                       28.53
3        10.76                       28.23
4        10.73                       28.14
5        10.72                       28.15
6        10.63                       27.90
7        10.49                       27.54
=======  ==========================  ==========================

Not measured
------------

The flat power was not computed with the tiles' extracted parasitics, so
the 11.0 mW between the tile's sign-off figure and the flat one is not
divided between wires and other causes. Neither figure counts glitch
power, because both simulations run without cell delays. Every figure that
holds the SRAMs rests on their typical-only views and, in sign-off, on the
assumed 4 and 5 mW, and stays an estimate until compiled memories with
their own views replace them.
