Integration notes
=================

This page is for you if you place a snowfinch-dpd channel in the chip. The
block is one east-west row of 669.276 x 200.61 um (``dpd_top``), with the
eight filter tiles as hardened macros inside it. Its ports and registers are
specified in the interface document (Interface of dpd_top).

Placement and pins
------------------

=====================================  =========================================
ports                                  edge
=====================================  =========================================
``clk``, ``reg_clk``, resets, APB,     west
``trig_in``, ``trig_out``,
``marker_out``, ``scan_en``,
``scan_in``, ``scan_out[9:8]``
``dac_code[767:0]``                    south, code of phase p under tile p / 12,
                                       phase 0 at the west
``scan_out[7:0]``                      east
=====================================  =========================================

Each DAC port sits straight under its tile pin, so the row can be abutted to
the DAC serializer along the south edge. Every port that switches has a
buffer at the port inside the block.

Clocks and timing
-----------------

``clk`` runs at 889 ps and ``reg_clk`` at 4 ns, asynchronous to each other,
and both at 10 ns in scan shift. Port budgets are counted from the mean
clock arrival at the block's registers:

===================  ======================
port                 budget outside
===================  ======================
``dac_code``         310 ps output delay
``trig_in``          490 ps input delay
``trig_out``,        450 ps output delay
``marker_out``
APB                  2.0 ns in and out
===================  ======================

The constraints are ``constraints/dpd_top.func.sdc`` and
``constraints/dpd_top.shift.sdc``. Crossings between the clocks are bounded
by ``set_max_delay`` with their hold checks dropped, never by clock groups.

Resets
------

Both resets are asynchronous and active low. Hold ``rst_n`` for at least 24
``clk`` cycles and 4 ``reg_clk`` cycles, and ``reg_rst_n`` for at least 4
``reg_clk`` cycles and 8 ``clk`` cycles, with both clocks running.

Scan
----

Scan uses SDFH flops, which have only an inverted output, so each chain
inverts at every flop. Chains 0 to 7 pass through the eight tiles in tile
order (about 509 flops in each tile), chain 8 holds the top's ``clk``
registers and chain 9 its ``reg_clk`` registers. Hold ``scan_en`` at 0 in
functional mode. The clock gates open while ``scan_en`` is 1.

Power
-----

The block has one VDD and one VSS net. It expects bumps on M9 on a 40 um
grid, VDD and VSS alternating 20 um apart, as in
``signoff/dpd_top.power.toml``. Its own static drop budget is 2.5% at the top
and 0.5% in each tile. The current per bump is given here once the full
power run on the routed block has been made.

Views
-----

``make`` builds the hand-off views under ``build/``: GDS, LEF, Liberty for
the slow, typical and fast corners, the netlist, SPEF and the SDC of each
mode. None of them is committed.
