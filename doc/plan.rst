Plan of snowfinch-dpd
=====================

snowfinch-dpd is the PAM4 Volterra predistorter of one stress channel of a
BERT pattern generator. Every cycle of the 1.125 GHz core clock it reads 96
symbols from a pattern memory and sends 96 unsigned 8-bit DAC codes (768
bits, 108 GBd) to the DAC serializer on a registered bus, with a fixed
latency and no handshake. Eight identical hardened filter tiles of 12
phases each stand in one east-west row. The top (``dpd_top``) holds the
eight SRAMs, the pattern sequencer, the kernel store, the trigger and marker
logic and the register port at the west end of the row. The chip places four
such channels.

What you see at the ports and in the registers is specified in the
interface document (Interface of dpd_top). This document gives the
structure, the floorplan, the clocking and the budgets, and derives the main
sizes and margins.

Targets
-------

The specification's targets, which every level is signed off against:

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - core clock ``clk``
     - 889 ps at SS, 0.63 V, 100 C with 5% OCV, hold also at FF
   * - register clock ``reg_clk``
     - 4 ns, asynchronous to ``clk``
   * - scan shift
     - 10 ns on both clocks
   * - uncertainty
     - setup 27 ps on ``clk``, 120 ps on ``reg_clk``, hold 8 ps
   * - port budgets
     - ``dac_code`` 310 ps output delay, ``trig_in`` 490 ps input,
       ``trig_out`` and ``marker_out`` 450 ps output, APB 2.0 ns in and out
   * - modes
     - ``func`` and ``shift``, with full scan and clock gating
   * - latency
     - at most 18 cycles from pattern SRAM address to DAC code, the same
       for all 96 phases
   * - tile utilization
     - 54%, outline fixed at RTL freeze
   * - channels
     - at most 8 um between tiles
   * - layers
     - tiles M1 to M6, top M1 to M7, M8 and M9 for power
   * - skew
     - 100 ps across the array, neighbour tiles included
   * - hold buffers
     - under 8% of the tile's cell area
   * - idle power
     - standard-cell power at most 15% of full load
   * - threshold voltage
     - SLVT at most 35% of cells, LVT unrestricted
   * - static IR drop
     - 3% per rail, 0.5% in the tile and 2.5% at the top

Structure
---------

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - function
   * - tile
     - ``dpd_tile_bus``
     - west-edge input registers for symbols, kernel beats, control and
       reset, and the east-edge outputs
   * - tile
     - ``dpd_tile_align``
     - delays the tile's 20-symbol window and its control bits by
       8 - ``tile_index`` cycles
   * - tile
     - ``dpd_tile_kernel``
     - shadow and active kernel registers, coefficient multiples
   * - tile
     - ``dpd_tile_phase`` (12)
     - window select, term selection, reduction tree, rounding,
       saturation, offset and the DAC register
   * - top
     - ``dpd_seq``
     - row address, banks and lengths, pre- and post-roll, extended symbol
       bus and launch registers
   * - top
     - ``dpd_kstore``
     - kernel SRAM reads, beat streaming and the swap strobe
   * - top
     - ``dpd_trig``
     - trigger arming, ``trig_out`` and marker delay lines
   * - top
     - ``dpd_regs``
     - APB slave, staging register and the handshake into the core domain
   * - both
     - wrappers
     - ``dpd_sram_pattern``, ``dpd_sram_kernel``, ``dpd_clock_gate`` (ICG)
       and ``dpd_sync`` (two-flop synchronizer)

Symbol distribution
~~~~~~~~~~~~~~~~~~~

The top builds an extended bus of 104 symbols (208 bits) for each row: the
last four symbols of the row before, the 96 symbols of the row and the first
four of the row after. Tile k always uses bus positions 0 to 19, which hold
stream symbols 12k-4 to 12k+15, and forwards positions 12 to 103 as its east
positions 0 to 91. The east edge therefore keeps the west edge's pin order,
and the same tile serves in every slot. The unused upper 24 west inputs of
tiles 1 to 7 are tied low, and tile 7's east outputs are left open.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Each hop between tiles is one register. Tile k's input register loads k+1
cycles after the top's launch register, so tile k delays its window and
control by 8 - k cycles and every phase computes in the same cycle.

=========  =================================================================
edge       stage
=========  =================================================================
0          row address leaves the sequencer's register
1          SRAM samples the address, data about 218 ps later
2          read register, after the bank select
3          previous-row and tail registers: the launch register of the
           extended bus, with the read register holding the next row
4 to 11    input registers of tiles 0 to 7
12         last alignment stage, one copy for each phase
13 to 15   window and term select, reduction tree, final add with rounding
           and saturation
16         DAC register in the tile
=========  =================================================================

The latency is 16 cycles against the specification's 18. The plan had 15;
placed timing claimed one of the three spare stages for the last alignment
stage (see the runs), so two remain. With that stage, every tile delays its
window and control by 8 - k cycles through registers, and the phases take
their windows from a copy of their own, with no bypass for the last tile.

Kernel path
~~~~~~~~~~~

A kernel set streams in eight 64-bit beats that are not aligned, so each
tile writes a beat into its shadow registers one cycle after its input
register. The swap strobe rides on the control bus with the last row of the
old pass and is aligned like the symbols, so all eight tiles copy shadow
into active at the same edge, and the row after the strobe is the first that
uses the new kernel.

The strobe for a stream whose beat 0 leaves the launch register at edge B
may ride on a row that leaves it at B+16 or later. Beat 7 leaves at B+7 and
reaches tile 7's input register at B+15, and is in its shadow one edge later.
A strobe that leaves at X is at every tile's alignment output after X+9, and
the active kernel loads at X+10. The next stream may start at X+9, because
tile 0 writes its beat 0 into the shadow at X+11. Tile 7 needs its last beat
in the shadow by X+9, which B+16 gives with a margin of one edge.

Only the raw kernel bits run down the tile, because the coefficient
multiples (x3, x9, x27 of each of 9 + TERMS coefficients) would take over
half of the vertical tracks at every stripe boundary if they were
broadcast. They are formed once for each pair of phases.

Clocks, resets and gating
-------------------------

``clk`` enters the top's west edge. The top's tree drives the eight tile
clock pins with matched arrivals and the SRAM clock pins from the register
tree. Each tile gates its own root with one ICG behind ``dpd_clock_gate``.
Its enable is registered from the control bus on the ungated clock, opens
two cycles before data arrives and stays on for 13 - k cycles after the last
entry, so the alignment line and the phase pipeline drain to code 128 before
the clock stops. Only the control and reset feedthrough and the enable stay
ungated. The top gates the sequencer and the kernel store while stopped and
disables the SRAMs. The register domain stays live.

Every flop has a synchronous reset or none, because no ASAP7 scan flop has
an asynchronous reset. ``rst_n`` and ``reg_rst_n`` each pass through a reset
synchronizer in their own domain and another in the other domain. The
synchronized core reset travels with the control bus, one register per hop,
and forces the tile's gate open while it is asserted.

Full scan uses SDFH flops, which have only QN, so chains invert. Each clock
gate's test enable is ``scan_en``. Each tile has eight chains, in on its
west edge and out on its east edge, chained through the row in tile order.
The top has one chain for ``clk`` and one for ``reg_clk``, so that no lockup
latch is needed.

Floorplan
---------

Tile
~~~~

The tile is tall and narrow, 62.262 x 195.75 um (1:3.14). The outline was
fixed at RTL freeze from the placed cell area of the frozen RTL (6,281 um2
in run t12) at 54% of the core. The clock tree, its hold buffers and the
ECO rounds then fill about 57%. The 12 phases lie in
horizontal stripes in phase order, the input registers at the west edge,
the alignment and kernel registers in a column beside them and the DAC
registers along the south edge. Each phase draws its window from its own
stripe and its neighbours'.

=========================  ===============================================
pins                       edge
=========================  ===============================================
``sym_in``, ``kern_in``,   west, north to south in bus order
``ctl_in``, ``rst_n_in``,
``scan_in``, ``scan_en``,
``tile_index``
``sym_out``, ``kern_out``  east, each bit level with the same bit on the
``ctl_out``,               west edge, so a hop crosses the channel straight
``rst_n_out``,
``scan_out``
``dac_code``               south, phase 0 at the west
``clk``                    north, at the middle
=========================  ===============================================

Signals route on M1 to M6, and the supplies come out on M6.

How the tile size was set, and why ``TERMS`` is 6, is recorded in the runs
(Tile sizing and the choice of TERMS). At 43,621 cells the tile is 82% over
the estimate of 24,000, because the first phase register must hold the
carry-save rows of the whole term select at 889 ps.

Top
~~~

The top is one east-west row of 634.716 x 200.61 um. The tile sets its
height: two rows of margin, a strip of six rows under the tiles for the 768
DAC port buffers, the tile, eight rows of clock feed above it, and margin.
From the west edge the row holds the pin zone (6.48 um), pattern bank A
with its pins facing east, the read column (8.64 um), bank B with its pins
facing west, the two kernel SRAMs with their pins facing east, the sequencer
column (17.28 um) and then the eight tiles. The tiles (62.262 x 195.75 um)
stand on a pitch of 66.528 um, so the channels are 4.266 um wide against the
limit of 8 um. A
strip as wide as a channel east of tile 7 holds the buffers of the tile-chain
scan outputs. The columns are sized by their wiring: the read column takes
the 417 pins of each bank and the 192-bit bank select, and the sequencer
column the 2 x 521 kernel SRAM pins and the wires in front of them.

The top routes signals to M7. Its grid uses M8 and M9 over the whole die,
M5 straps over the SRAMs' M4 supply pins, and M6 and M7 straps over the
pattern banks. It is fed at VDD and VSS bump sites on M9 on a 40 um grid.

Budgets
-------

Tile-to-tile hop
~~~~~~~~~~~~~~~~

A hop runs from a register in one tile to a register in the next, across a
channel of at most 8 um (10 ps). Neighbouring tiles are clocked up to 40 ps
apart: 15 ps of mismatch in the top's tree and about 25 ps of OCV on each
tile's own tree. With the setup uncertainty counted once, both tiles share
what is left of the period equally, so each tile sees the other's half plus
the channel and the skew outside its edge::

    hop = (889 - 27 + 10 + 40) / 2 = 456 ps

Every hop input and output of the tile carries 456 ps of outside delay in
``func``. For hold the window is wider, because a hold check sets the early
launch against the late capture of everything that two tiles do not share:

====================================================  ======
part                                                   ps
====================================================  ======
tile clock pins apart once routed (top run p10)        30
5% derate on the unshared top branches, each
at most 150 ps                                         15
OCV on each tile's own tree                            25
input hold window                                      70
====================================================  ======

An input may change 70 ps before the tile's own mean clock (input delay
-70 ps), so hold repair puts its buffers at the west inputs. An output only
has to hold past its own clock edge.

DAC codes
~~~~~~~~~

The codes leave through a top buffer and the top's south port with 310 ps of
output delay. The buffer and its wire take 40 ps and the tile's mean clock
may sit 40 ps from the top's, so the tile sees 390 ps outside.

Static IR drop
~~~~~~~~~~~~~~

The 3% per rail is shared as 0.5% inside the tile and 2.5% at the top,
because the drops add and the six pattern SRAMs draw 24 mW in about 43 x 126
um (4.4 W/mm2), while a tile's own drop is a few tenths of a percent.

Threshold voltage and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every cell is LVT unless timing repair needs SLVT, which may reach 35% of
cells. Hold buffers stay under 8% of the tile's cell area. About 280 west
inputs with two or three buffers each come to roughly 50 um2, about 1% of
the tile.
