Integration notes
=================

A snowfinch-dpd channel is one hardened block, ``dpd_top``, that you place
four times beside the DAC serializer. Each copy is an east-west row with
its SRAMs and register port at the west end, eight filter tiles
(``dpd_tile``) as hardened macros inside it, and its 768 DAC ports along
the south edge. The ports and registers are specified in the interface
document (Interface of dpd_top, Ports).

The outlines below are fixed at RTL freeze. Figures that come from a run of
the flow or of sign-off carry the run's name (n6 for the top layout, e3
for the tile layout, m2 for the ``make signoff`` run that signed both off,
s18 for the tile's own earlier sign-off with the same figures; e4, n5, n4,
n3, s16, s17, s20, n2, n1, s14 and s15 where a figure has not been measured
again; p10 or s13 for the earlier top where stated) and are kept in tables
of their own, so that they can be replaced from a later run. Both levels
are signed off in run m2 and released (see the README). Release 1.1's
ECO'd top is signed off in runs c1 (``make signoff`` from an empty build)
and r5 (the release run). Release 1.2's spare cells come from the stage
runs sp4 (tile) and sp5 (top), run in sign-off t13 and u2; the tile is
signed off, the top fails one check (clock slew), and release 1.2 is not
released yet (see the README).

Release 1.1
-----------

Release 1.1 adds the burst length to the register map: ``PASSES`` at
0x0028 and ``PLAYED`` at 0x002C, and ``ID`` reads 0x4450_02NN. With
``PASSES`` at 0, its reset value, the block plays as release 1.0 did. The
interface document gives the behaviour and what differs between the
releases (Interface of dpd_top, Bursts and Revisions).

The change was made as a functional ECO on release 1.0's routed top, so
what you place is the same block with the same outline, pins, LEF abstract
and tile (run e3). Every start cell of release 1.0 stands where it stood.
What differs for the chip:

- 997 cells were added and 301 removed in the sequencer column and the
  register port's area (run b2), so the top's netlist, SPEF, GDS and timing
  views are new. Take all of them from release 1.1's hand-off.
- Chain 8 holds 951 flops (release 1.0: 900) and chain 9 holds 301 (298),
  38,468 flops in all. The longest chain, 4,656 flops, sets the shift
  length as before.
- The input budget of ``trig_in`` is met with less margin than in release
  1.0: sign-off gives setup +35.27 ps at SS (1.0: +40.17 ps) and hold
  +12.53 ps at FF (1.0: +12.33 ps), run b3; the ECO's own timing gave
  +31.62 and +11.51 ps (run b2). No new logic reads ``trig_in``. The
  budget is referenced to the register nearest the core clock's mean
  arrival, and after the ECO that is a register 9.4 ps later at SS; the
  ECO's routing also lengthened two nets of the path (4.6 ps). The run
  record of the ECO sets the path out part by part.
- The ECO's constraints time ``scan_en`` against the 10 ns shift period,
  and its worst path from the port to an enable pin has 6.1 ns of slack
  against that bound at SS (run b2). Sign-off still holds ``scan_en`` by
  case analysis in each mode.

The clock insertion delays under Figures from the runs are the ECO'd
top's (run k1), and so are the bump currents (run bc1, read from the
static drop analysis of its sign-off run b3). Its rail current, its
sign-off power at 0.7 V, is 210.1 mA (147.08 mW) against 209.8 mA. Its
sign-off figures are in the README and in the run record of the ECO.

Release 1.2
-----------

Release 1.2 adds spare cells to both levels, so that a fix found after
tape-out can be made in the metal and via layers alone (see Spare cells and
metal-only changes). They were placed into the routed databases as a
placement ECO: the tile of release 1.0 and the ECO'd top of release 1.1.
The function, the outline, the pins and the LEF abstracts do not change,
and ``ID`` keeps its revision byte 0x02. What differs for the chip:

- Every tile holds 780 spares and ties in 65 clusters (86.2 um2, 1.28% of
  its standard-cell area), among them 65 spare flops on the tile's clock
  leaves (run sp4). The tile's clock tree has 65 more sinks, and its timing
  views are written again from the tile with spares.
- The tile's own slack moves by under 1 ps: setup +26.21 ps at SS
  (release 1.0: +25.96 ps) and hold +10.10 ps at FF (+10.30 ps), run t13.
- 501 of the tile's nets have new wires: the 65 leaf nets that take a spare
  flop, 425 nets whose wires crossed metal of a spare and 11 nets in the
  way of the spare nets. Every other wire keeps its shapes, the router
  having written 259 of them back in its own encoding.
- The top holds 1,368 spares and ties in 136 clusters (124.0 um2, run sp5):
  94 full clusters over the west end, 40 of them with a flop on a leaf of
  the top's own registers, and 42 small ones along the strips and in the
  channels between the tiles. 175 of its nets have new wires (38 leaf nets,
  122 over the spares' metal, 15 in the way); every other wire keeps its
  shapes.
- ``trig_in`` keeps the top's thinnest margins: setup +34.64 ps at SS
  (release 1.1: +35.27 ps) and hold +12.79 ps at FF (+12.53 ps), run u2.
  The spare flops move the registers to which the input budgets are
  referenced; at FF the register nearest the mean ``reg_clk`` arrival is
  now a spare flop. Timed flat across the hierarchy, ``trig_in``'s hold at
  FF is +3.6 ps (release 1.1: +3.4 ps), run o2.
- One of the top's rerouted nets is the clock leaf of release 1.1's burst
  logic (48 flops), and its clock slew at TT is 60.04 ps against the 60 ps
  limit (1.1: 55.5 ps), run u2. Until the stage is run again with that
  net kept, release 1.2's top is not signed off.
- The bump currents of the 1.2 top, measured on u2's drop analysis (run
  bc2), equal release 1.1's to 0.04 mA; the table under Figures from the
  runs stands for both.

Outline and placement
---------------------

==============================  ===================================
item                            size
==============================  ===================================
top die                         634.716 x 200.61 um (127,330 um2)
tile die                        62.262 x 195.75 um (12,187.8 um2)
tile pitch                      66.528 um
channel between tiles           4.266 um
tile 0 origin                   (101.952, 2.16) um
tile k origin                   (101.952 + 66.528 k, 2.16) um
east strip, scan port buffers   4.266 um
die margin                      0.54 um on every side
==============================  ===================================

The height is set by the tile: two rows of margin, six rows of DAC port
buffers under the tiles, the tile itself, eight rows of clock feed above it
and the margin again. The west zone is 101.952 um wide and does not depend
on the tile, so it stays as placed in runs p10 and n2:

=================================  ===================  =====================
zone                               x (um)               y (um)
=================================  ===================  =====================
pin zone and port buffers          0.54 to 7.02         whole height
pattern bank A (A0 to A2)          7.02 to 23.74        58.32 to 184.608
read column                        23.74 to 32.38       whole height
pattern bank B (B0 to B2)          32.38 to 49.10       58.32 to 184.608
kernel SRAMs, K1 south of K0       51.26 to 84.51       2.16 to 95.904
sequencer column                   84.51 to 101.952     whole height
tiles 0 to 7                       101.952 to 629.91    2.16 to 197.91
east strip                         629.91 to 634.176    whole height
=================================  ===================  =====================

The six pattern SRAMs draw an assumed 24 mW in about 43 x 126 um, the
highest current density of the block, so the bumps over them carry the
most current (see Power grid).

Pins
----

Every signal pin is on the west, south or east edge. The north edge has
none, and the supplies are taken from the M9 straps (see Power grid).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports, in order
     - position
   * - west
     - M4
     - ``apb_paddr[15:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata[31:0]``, ``reg_clk``, ``reg_rst_n``, ``clk``,
       ``rst_n``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``,
       ``trig_in``, ``trig_out``, ``marker_out[0]``, ``marker_out[1]``,
       ``scan_en``, ``scan_in[0]`` to ``scan_in[9]``, ``scan_out[8]``,
       ``scan_out[9]``
     - 0.864 um pitch from y = 149.964 um (``apb_paddr[15]``) down to
       50.604 um (``scan_out[9]``), with two empty slots between groups
   * - south
     - M3
     - ``dac_code[767:0]``, 96 under each tile, bit 0 at the west
     - ``dac_code[96 k + j]`` at x = 104.013 + 66.528 k + 0.612 j um
   * - east
     - M4
     - ``scan_out[0]`` to ``scan_out[7]``
     - 0.624 um pitch from y = 15.468 um down to 11.100 um

The west edge is listed from its north end, and a bus written ``[15:0]``
runs from its high bit. The clocks enter at y = 104.172 um (``reg_clk``)
and 100.716 um (``clk``), in the middle of the west edge. The west and
east positions depend only on the height, which the frozen outline keeps,
so they are those of runs p10 and n2. The south positions follow from the
tile's pin rule at the frozen width (96 pins on whole M3 tracks, centred
with 2 um clear at each corner) and the tile pitch; they were computed from
that rule, not read from the layout of n2.

Every port that switches has a buffer inside the block next to its pin.
The constraints drive each input with ``BUFx4_ASAP7_75t_L`` and load each
output with 3 fF, so a longer wire outside the block must be buffered on
your side.

Row length against the serializer
---------------------------------

Each DAC port lies straight under its tile pin, so the codes reach the
south edge without a detour. The serializer's inputs must face that span.

=======================================  ==============
item                                     length (um)
=======================================  ==============
row (top die width)                      634.716
four rows side by side, abutted          2,538.864
west zone without DAC ports              101.952
DAC port span, first to last pin         523.836
one tile's 96 pins, first to last        58.140
pitch of one phase code (8 pins)         4.896
one tile's last pin to the next's first   8.388
=======================================  ==============

Phase p of the row (0 to 95) is ``dac_code[8p+7:8p]``, under tile p / 12,
so the codes lie along the edge in the order in which their symbols are
transmitted. If the serializer's inputs stand on another pitch, the routing
between the two rows must make up the difference outside the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
     - tree
   * - ``clk``
     - west, M4
     - 889 ps
     - 10 ns
     - a root buffer by the port, a trunk along the north strip and a
       balanced tree to the eight tile clock pins, and a tree of its own
       for the top's registers and SRAMs in the west zone
   * - ``reg_clk``
     - west, M4
     - 4 ns
     - 10 ns
     - a tree of its own in the west zone

The two clocks are asynchronous. Every crossing passes a two-flop
synchronizer or carries data that is held until a synchronized toggle has
passed, and the SDC bounds each with ``set_max_delay`` of one ``clk`` period
and drops its hold check. A register reset clears the held request without
waiting for the core's answer; the request is then cleared after the core's
last SRAM write, as long as the clocks stay in the range that the interface
document gives under Ports. Keep those exceptions when you merge the block's
SDC into the chip's, and do not add clock groups between the two clocks.

The top's tree matches the eight tile clock pins and aligns the tiles'
registers (tile pin plus the tile's own tree) with the top's registers. In
run p10 that alignment held at the slow corner only, and at the fast corner
the tiles' registers were clocked 75 to 100 ps after the top's. In run n2,
aligned at SS and FF together with delay cells, the routed top registers
stood about 75 ps after the tiles' registers at SS and within 10 ps of them
at FF (see Figures from the runs). From run n4 on, the top's registers hang
on a replica of the tile strip's path (the same buffers and wire lengths,
out and back along the north band), so that the two branches track across
corners; the step read the tiles' registers +10.1 ps (SS) and +3.7 ps (FF)
from the top's on the placement estimate and -1.1 ps and -5.4 ps on the
global route (run n4); routed, the top's registers led the tiles' by 16
to 33 ps. From run n5 on, the alignment on global routes allows for the
top's wires reading slower there than once extracted; routed, the top's
registers now stand 10 to 14 ps after the tiles' (see Figures from the
runs). The insertion delays in that table
are what the chip's tree must match if a path outside the block starts or
ends at the block's ports.

Clock gating
~~~~~~~~~~~~

Each tile gates its own clock root with one ICG. The control and reset
feedthrough, the tile index register, the gate's enable and its hold
counter stay on the ungated clock, and everything else is on the gated
root.

.. list-table::
   :header-rows: 1

   * - gate
     - open while
   * - tile k root
     - the tile's reset is asserted, the wake bit on the control bus is set
       (a row is playing or in the pipeline, or a kernel load is pending),
       and for 13 - k cycles after the last wake cycle so that the pipeline
       drains to code 128, and always while ``scan_en`` is 1
   * - sequencer and kernel store
     - the core is in reset, a register access or an SRAM write is pending,
       the block is armed, or the sequencer or the kernel store is busy,
       and always while ``scan_en`` is 1
   * - register domain
     - never gated

A tile's enable is registered from the control bus, and its gate opens
two cycles before the first row reaches the tile. The SRAMs are disabled
while the pattern is stopped.

Port budgets
------------

Budgets are the outside delays of the SDC of each mode. They are counted
from the mean clock arrival at the block's own registers of that clock, not
from the clock port, so add the insertion delay of the matching corner
(Figures from the runs) to refer them to the port. Every minimum delay is
0 ps.

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - ``func``
     - ``shift``
   * - ``dac_code[767:0]``, output
     - ``clk``
     - 310 ps
     - 310 ps
   * - ``trig_in``, input
     - ``clk``
     - 490 ps
     - 490 ps
   * - ``trig_out``, ``marker_out[1:0]``, output
     - ``clk``
     - 450 ps
     - 450 ps
   * - APB inputs and outputs
     - ``reg_clk``
     - 2.0 ns
     - 2.0 ns
   * - ``scan_in[8:0]``, ``scan_out[8:0]``, ``scan_en``
     - ``clk``
     - 222 ps (a quarter period)
     - 2.5 ns (a quarter period)
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``reg_clk``
     - 1.0 ns
     - 2.5 ns
   * - ``rst_n``, ``reg_rst_n``
     - ideal ``clk``
     - at most 889 ps to the synchronizers, no hold check
     - at most 10 ns to the synchronizers, no hold check

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``. The setup
uncertainty is 27 ps on ``clk`` and 120 ps on ``reg_clk``, the hold
uncertainty 8 ps, and cell and wire delays carry a 5% derate either way
(10% on the SRAMs, see SRAM models).

Resets
------

Both resets are asynchronous inputs, active low. Each passes a reset
synchronizer in its own domain and another in the other domain, and every
flop takes it synchronously, so both clocks must run while a reset is
asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum asserted length
     - clears
   * - ``rst_n``
     - 24 ``clk`` and 4 ``reg_clk`` cycles, whichever is longer
     - sequencer, kernel store, triggers, core registers and the tiles
   * - ``reg_rst_n``
     - 4 ``reg_clk`` and 8 ``clk`` cycles, whichever is longer
     - staging register, APB port, request handshake

The resets need no order. At power-up, assert both with both clocks
running, hold each for its minimum length and release them in either order.
An APB access may start in the first ``reg_clk`` cycle after a reset ends
at the port, but an access that needs the core and starts within 3
``reg_clk`` cycles after ``rst_n`` rises may be refused with
``apb_pslverr``, so wait those 3 cycles before the first core access. A
reset of one domain alone is allowed at any time, with the effects given in
the interface document (Interface of dpd_top, Resets).

Scan
----

The block has ten chains of SDFH flops, stitched after placement. These
flops have only an inverted output, so each chain inverts at every flop.
Shift at 10 ns on both clocks with ``scan_en`` at 1, which also opens every
clock gate. Chains 0 to 8 shift on ``clk`` and chain 9 on ``reg_clk``, so
no chain needs a lockup latch. Hold ``scan_en`` at 0 in functional mode.
Inside the block, ``scan_en`` reaches every tile under the 320 ps
transition limit that the tile's view puts on each input pin (under 105 ps
at SS on run n6), and sign-off judges that limit.

.. list-table::
   :header-rows: 1

   * - chain
     - scan in
     - scan out
     - clock
     - flops (release 1.1, run b2)
   * - 0 to 7
     - ``scan_in[0]`` to ``[7]``, west
     - ``scan_out[0]`` to ``[7]``, east
     - ``clk``
     - 4,648 on even and 4,656 on odd chains, through the eight tiles in
       tile order
   * - 8
     - ``scan_in[8]``, west
     - ``scan_out[8]``, west
     - ``clk``
     - 951, the top's ``clk`` registers (900 in release 1.0)
   * - 9
     - ``scan_in[9]``, west
     - ``scan_out[9]``, west
     - ``reg_clk``
     - 301, the top's ``reg_clk`` registers (298 in release 1.0)

The lengths are those of the project's own scan shift check on the ECO'd
top of run b2 with the tile of e3 (38,468 flops in all, every scan flop of
the netlists; 38,414 in release 1.0). The longest chain sets the shift
length, 4,656 cycles.

Power grid
----------

The block has one VDD and one VSS net and no power domains. It takes its
supply from bumps over its M9 straps. The top routes signals on M2 to M7
and M8 carries no signal, so M8 and M9 hold only the block's grid.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - spacing (um)
     - pitch (um)
     - where
   * - M1, M2
     - 0.018
     -
     - rails on every row (0.27)
     - the top's own rows
   * - M5
     - 0.12
     - 0.072
     - tile pitch / 16 (4.158)
     - whole row, a pair in the middle of every channel
   * - M6
     - 0.288
     - 0.096
     - about 5.4, a pair in the middle of each strip
     - south and north strips and the west zone
   * - M7
     - 0.544
     - 0.5
     - tile pitch / 8 (8.316)
     - whole row, landing on the tiles' M6 supply pins
   * - M8
     - 1.6
     - 3.4
     - 10 (each net every 10 um)
     - whole die
   * - M9
     - 1.6
     - 18.4
     - 40, VDD and VSS 20 um apart
     - whole die

Over the SRAMs the grid adds M5 straps on their M4 supply pins (2.7 um
pitch), and over the pattern banks M6 and M7 straps as well (5.4 um pitch).
The tiles bring their supplies out as M6 straps at 5.4 um pitch.

The static drop analysis assumed bumps on a 40 um grid, VDD and VSS
alternating 20 um apart in both directions, each bump on an M9 strap of its
own net and modelled over a 16 um pad (ten feed points along the strap
under the pad). In run n2 the VDD straps stand at x = 30.54 + 40 n um with
bumps at y = 20, 60, 100, 140 and 180 um, and the VSS straps at x = 10.54 +
40 n um with bumps at y = 40, 80, 120 and 160 um (80 VDD and 64 VSS sites).
The drop budget is 2.5% at the top and 0.5% inside each tile. Once the
chip's bump map is known, the drop must be analysed again with it. The
currents that each bump carries are in Figures from the runs.

SRAM models
-----------

The pattern banks use the kit's ``fakeram_256x64``, and the kernel store
the kit's ``fakeram7_64x256`` with a behavioural model of the project's
own, because the kit ships none. Both are abstract views, not compiled
memories, and have these limits:

- Their Liberty has one typical view (0.7 V, 25 C). Timing at the slow and
  fast corners uses that view with a 10% derate either way, so SRAM paths
  at SS and FF are estimates.
- Their Liberty gives 1.36 mW for each SRAM averaged over the sign-off
  workload, almost all of it clock pin energy. For the power and drop
  analysis sign-off adds the specification's assumed 4 mW for each
  ``fakeram_256x64`` and 5 mW for each ``fakeram7_64x256`` (34 mW for the
  eight).

Every figure in these notes that holds the SRAMs is therefore an estimate
until compiled memories with their own views replace them: the sign-off
power, the rail and bump currents, the static drop and the SRAM row of the
idle-to-full figures.

Idle-to-full power
------------------

Idle means the pattern stopped, the kernels held and the register port
polled. The project's own check compares the standard-cell power of the
eight tiles and the top, flat, in an idle window and in a window of full
load, both taken from the bench's workload.

============================================  ===================
figure (n6 with tiles of e3, own power, m2)   value
============================================  ===================
standard cells, idle window                   2.781 mW
standard cells, load window                   230.602 mW
idle as a share of full load (limit 15%)      1.21%
SRAMs, idle and load window (estimate)        2.106 and 25.215 mW
============================================  ===================

These are typical-corner figures without wire parasitics, on the netlists
that the sign-off runs of m2 extracted from e3 and n6, with 1,330,341
cell pins annotated from the bench's SAIF and 19,727 left to propagation.
The idle window is 4,220 to 5,021 ns of the workload and the load window
2,303 to 4,145 ns. The tile clock gate check requires every tile's gate to
be shut in the idle window of ``test=workload``, with ``STATUS`` polled over
APB, so what toggles there is the top's own logic, its register port and
the clock trees ahead of the gates; the power was not split by cell. On
e4 (tiles of e3) the figures were 2.800 and 230.738 mW, 1.21%, on n4 (tiles of n3) the figures were 2.789 and 230.650 mW, 1.21%, on
n2 (tiles of n1) the figures were 2.716 and 230.423 mW, 1.18%, and on
p10 (tiles of t12) 2.564 and 230.643 mW, 1.11%. The SRAM
figures come from the typical-only Liberty alone and are estimates.
Sign-off's 147.01 mW (m2) counts other cells over another window. The run record Power figures sets
out how the two relate.

Figures from the runs
---------------------

Clock insertion delay of the ECO'd top (run k1, ``scripts/clock_insertion.sh``):
the netlist and extraction of its sign-off run b3, one corner a session, in
``func``, midway between the early and the late arrival. The tile's own
tree comes from the views of e3, and the tiles' registers are their clock
pins plus that tree. The same script on release 1.0's top (n6, with the
extraction of run s22) gives, at the top's registers, 718.0, 554.8 and
461.1 ps, the figures that this table held for release 1.0.

.. list-table::
   :header-rows: 1

   * - from the port to
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - top ``clk`` registers (951), mean (min to max)
     - 724.5 (711.5 to 744.7)
     - 560.2 (549.1 to 577.3)
     - 465.9 (455.6 to 482.0)
   * - SRAM clock pins (8), mean (min to max)
     - 741.8 (736.2 to 755.5)
     - 572.8 (566.8 to 584.9)
     - 475.6 (469.0 to 487.0)
   * - sequencer clock gate
     - 559.5
     - 437.7
     - 367.0
   * - tile clock pins (8), mean (min to max)
     - 446.5 (439.3 to 453.3)
     - 346.5 (340.5 to 352.0)
     - 289.4 (284.1 to 294.0)
   * - tile's own tree, clock pin to registers (e3)
     - 259.8
     - 198.2
     - 162.8
   * - tile registers
     - 699.1 to 713.1
     - 538.7 to 550.2
     - 446.9 to 456.8
   * - ``reg_clk`` registers (301), mean (min to max)
     - 145.0 (137.9 to 168.4)
     - 105.6 (99.1 to 125.2)
     - 82.7 (76.5 to 100.4)

Release 1.0 (n6, s22): top ``clk`` registers (900) 718.0, 554.8 and
461.1 ps; SRAM clock pins 736.5, 568.2 and 471.4 ps; the sequencer clock
gate 555.0, 433.7 and 363.4 ps; tile clock pins 445.6, 345.7 and 288.7 ps;
``reg_clk`` registers (298) 142.5, 103.9 and 81.5 ps, at SS, TT and FF
(``runs/clock_insertion_k1.txt``). After the ECO the top's ``clk``
registers are 4.8 to 6.5 ps later, the SRAMs and the sequencer's clock gate
3.6 to 5.3 ps, the ``reg_clk`` registers 1.2 to 2.5 ps and the tiles' clock
pins under 1 ps; the new flops and their clock buffers load the same
trees.

The top's registers stand 18.2 ps after the mean of the tiles' registers at
SS, 15.5 ps at TT and 13.7 ps at FF (release 1.0, n6: 12.6, 10.9 and
9.6 ps; run n5: 14.1, 11.7 and 10.0 ps after them; run n4: 33.4, 22.3 and
16.3 ps before them).

Supply current of the ECO'd top, from the static drop analysis of its
sign-off run b3 at the typical corner (0.7 V) and its 147.08 mW, read by
``scripts/bump_currents.py`` (run bc1). These are estimates, because the
power includes the SRAMs' assumed 34 mW.

.. list-table::
   :header-rows: 1

   * - figure (bc1 on b3)
     - VDD
     - VSS
   * - rail current
     - 210.1 mA
     - 210.1 mA
   * - bump sites
     - 80
     - 64
   * - mean current per bump
     - 2.63 mA
     - 3.28 mA
   * - highest bump over the tiles
     - 3.03 mA at (270.54, 180) um
     - 4.08 mA at (130.54, 40) um
   * - highest bump west of the tiles
     - 12.06 mA at (30.54, 140) um
     - 9.64 mA at (50.54, 80) um
   * - bumps west of the tiles, together
     - 64.80 mA on 10 bumps
     - 67.96 mA on 12 bumps
   * - worst static drop (b3)
     - 1.48%
     - 0.84%

A bump's current is what leaves the grid nodes that the analysis holds at
the supply under its 16 um pad, through the vias beneath it and along the
strap across the pad's edge. The script checks that the bumps of each net
together carry the load that the analysis was given, within 0.5% (bc1:
0.0002%), and fails on a feed point or bump that the run and the sources
list do not share. Each figure of release 1.0's table (run s15) lies within
0.1 mA of these. With your bump map in place of the 40 um grid, the bumps
over the pattern banks will still carry the largest share.

Power of the whole channel at the typical corner:

=========================================================  ===================
figure                                                     value
=========================================================  ===================
sign-off power on the bench's workload (m2), estimate      147.01 mW
the eight tiles, 12.41 mW each (tile sign-off in m2)       99.3 mW
the SRAMs, Liberty and assumed power, estimate             44.9 mW
the top's own standard cells                               2.9 mW
=========================================================  ===================

Spare cells and metal-only changes
----------------------------------

Both levels carry spare cells, so that a fix found after tape-out can be
made in the metal and via layers alone. Each cluster holds its spares and a
``TIELOx1`` that holds every spare input low; spare outputs are open.

=====================  =============================================  ==========
cluster                cells                                          flop
=====================  =============================================  ==========
full                   2 INVx1, 2 NAND2x1, 2 NOR2x1, AOI21x1,         SDFHx1
                       OAI21x1, XOR2x1, BUFx2 (all ``_ASAP7_75t_L``)  where a
                                                                      leaf is
                                                                      near
small                  2 INVx1, 2 BUFx2, NAND2x1, NOR2x1              none
=====================  =============================================  ==========

The tile has full clusters over its whole core, each with a flop. The top
has full clusters over the west end and small ones along the strips south
and north of the tile row, east of tile 7 and in the channels. A spare flop
is clocked from the leaf net beside it (behind the clock gate in the tile)
with D, SI and SE tied low, so its output never changes, and it is in no
scan chain. The list of every spare with its cell, cluster and place is in
``runs/spares_tile.tsv`` and ``runs/spares_top.tsv``, and the pictures
``runs/spares_tile.png`` and ``runs/spares_top.png`` mark them in red.

Every spare and tie is named ``spare_<cluster>_<cell>`` (the tie
``spare_<cluster>_tielo``, its net ``spare_<cluster>_tie``), so
``spare_*`` finds them. They are ``LOCKED`` and ``dont_touch`` in the
databases, so that no repair step sizes, moves or removes them.

A metal-only change on them goes as follows:

1. Start from the level's released database (``6_final.odb``) and keep its
   fill, cells and places as they are. Only wires and vias may change.
2. Clear ``dont_touch`` on the spares that the fix uses. Disconnect each
   used input from its cluster's tie net and connect it to the net of the
   fix. A tie whose last load goes stays in place, unconnected.
3. Route only the changed nets, with every other wire held, and then run
   the clean-up route, as the spare stage does (``flow/spare/route.py``
   with the list of changed nets, then ``flow/spare/clean.tcl`` with that
   list as the routed nets, which keeps every other net out of the
   router's reach). Do not let a clock net go in the route rounds without
   checking its slew afterwards (see Release 1.2).
4. Prove the result equal to the resynthesised RTL: set ``files.synth`` of
   the level's configuration to the new netlist, so that ``equiv`` compares
   against it, and add ``base_layers`` to the ``[frozen]`` keep list, so
   that no cell, place or filler differs from the release.
5. Run ``signoff run`` on the changed configuration, then ``--release``.

Views
-----

``make`` builds the hand-off views under ``build/``: GDS, LEF, Liberty for
the slow, typical and fast corners, the netlist, SPEF and the SDC of each
mode. None of them is committed.
