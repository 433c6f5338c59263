Functional ECO of the top
=========================

Release 1.1 is taken into the routed top of release 1.0 as a functional ECO.
The new RTL is synthesised with the top's own flow, the new netlist is
compared with the netlist that the routed database came from, and the gates
that differ are copied into the database. Every start cell keeps its place,
and only the nets whose pins change are routed again.

Running the stage
-----------------

You run the whole stage with ``run.sh``. It takes its settings from the
environment:

.. list-table::
   :header-rows: 1

   * - variable
     - meaning
     - default
   * - ``ECO_NEW_NETLIST``
     - netlist of the changed RTL (``1_2_yosys.v`` of the top's synthesis)
     - required
   * - ``ECO_OUT``
     - build folder of the stage
     - required
   * - ``ECO_THREADS``
     - threads of every OpenROAD session; the router repeats exactly only at
       a fixed count
     - 4
   * - ``ECO_BUILD``
     - build folder of release 1.0
     - ``build``
   * - ``ECO_START``
     - results folder of the routed top, which holds ``6_final.odb``,
       ``6_final.sdc`` and ``1_2_yosys.v``
     - ``dpd_top/results/asap7/dpd_top/base`` in ``ECO_BUILD``
   * - ``ECO_STUB``
     - Verilog stub of ``dpd_tile``
     - ``dpd_top/dpd_tile_stub.v`` in ``ECO_BUILD``
   * - ``ECO_TILE_DB``
     - routed tile, for the scan shift simulation
     - ``dpd_tile/results/asap7/dpd_tile/base/6_final.odb`` in ``ECO_BUILD``
   * - ``ECO_SCAN``
     - 0 leaves the scan shift simulation out
     - 1

For example::

    ECO_NEW_NETLIST=build/burst/results/asap7/dpd_top/base/1_2_yosys.v \
    ECO_OUT=build/eco ECO_THREADS=8 flow/eco/run.sh

The libraries are those of the top's flow (``SLOW_LIB_FILES`` and
``FAST_LIB_FILES`` of ``flow/dpd_top/setup.mk``, with the tile's views).
Every step prints its progress with the prefix ``eco:``, and the stage ends
with ``eco: passed`` or a ``FAIL`` line and a non-zero exit.

Steps
-----

.. list-table::
   :header-rows: 1

   * - script
     - step
   * - ``changed.sh``, ``changed.tcl``
     - Lists the endpoints whose function changed between the two
       netlists (``changed/changed.txt``).
   * - ``cone_diff.py``
     - Compares the cone of every endpoint (flop and clock-gate inputs,
       macro inputs, outputs) of both netlists and writes the patch
       (``patch.json``, ``patch.tcl``): the new flops, the flops that go,
       the changed endpoints and the gates to copy with their connections.
   * - ``patch_netlist.py``, ``equiv.sh``
     - Applies the patch to the old netlist and proves the result equal to
       the new netlist with Yosys.
   * - ``apply.tcl``
     - Copies the gates into the routed database, creates the new flops as
       scan flops, moves the changed endpoints, sweeps the gates that drive
       nothing, stitches the new flops into the chains, legalizes the new
       cells around the locked start cells and routes the touched nets.
   * - ``repair.tcl``
     - Sizes the patch's cells for setup with every start cell
       ``dont_touch``, upsizes the patch's drivers of nets over the slew
       limit, and repairs hold with buffers, all on the extracted wires.
       A start cell that the hold repair resizes is set back to its size.
   * - ``route.tcl``
     - Routes the nets of the repair's cells again, in a session of its
       own.
   * - ``report.tcl``, ``summary.py``
     - Time every endpoint at SS and at FF, one corner a session, before
       and after, and write the report and the exceptions for ``[frozen]``.
   * - ``functional_netlist.py``
     - Turns the result's netlist back into a functional one, which
       ``equiv.sh`` proves equal to the new netlist.

``check_logic.sh`` runs the first two steps on a netlist pair alone, and then
breaks one copied gate, which the proof must reject.

Comparison
----------

A flop is known by its instance name without the suffix that Yosys gives its
inferred type (``$_SDFFE_PN0P_``), since the type can change with the RTL.
The leaves of a cone are flop outputs, clock-gate outputs, macro outputs,
inputs and constants. Its hash covers the cell types and their pin order.
Buffers count as wire, because synthesis buffers a net by its fanout and so
buffers differently once a nearby net gains or loses loads. The hash alone
is conservative: flat synthesis restructures cones whose function did not
change (508 endpoints differ by hash in release 1.1, 88 by function). So
``changed.sh`` first compares every endpoint's function, with every flop,
clock gate, SRAM and tile cut open (Yosys ``equiv_make``, ``equiv_simple``
and ``equiv_induct``), and ``cone_diff.py --changed`` copies only the cones
of the endpoints that it lists and of the new flops. An endpoint whose cone
differs by hash but not by function keeps its gates in the database. The
proof of the patched netlist against the new one catches an endpoint that
the list misses. ``cone_diff.py`` stops on every line, cell or leaf that it
cannot map.

Placement and routing
---------------------

A leaf is found in the database by name: a flop's ``QN``, a macro's output
pin, and for an input the net that its port buffer (and the hold buffers in
series with it) drives. No new load lands on a port net. A new flop is
clocked like the nearest start flop with the same clock root (``clk``,
``reg_clk`` or the sequencer's clock gate), but from a leaf buffer of its
own: one for each net that feeds the leaves beside the new flops, of the
same cell as their buffers. The start flops on those leaves then keep their
clock edge. In the same way the new flops take ``scan_en`` through one
buffer for each ``scan_en`` net of their neighbours. Each new flop goes
into the chain of its clock right after the nearest flop of that chain.
Each SDFH inverts, so a chain that is one flop longer is read out with the
opposite sense, which the project's scan shift check derives from the length.

Fill is taken out and put back under its own names wherever no new cell
stands, so that the fill that goes is exactly the fill under new cells. The
rest of each removed filler, and the place of every swept cell, is filled
again, so that every site that was covered at the start is covered at the
end. The router's patch shapes are lost in any session that extracts
parasitics, so extraction runs in sessions of its own that never write a
database.

The resizer cannot buffer in front of a ``dont_touch`` pin (RSZ-3006,
RSZ-3009), so only the sizing runs with the start cells ``dont_touch``.
Its ``repair_design`` and its setup buffering build their trees from global
routes, which a routed database read from disk does not give it (RSZ-0074,
or a crash), so slew is repaired by upsizing the patch's drivers alone. A
net that the repair changes has no wire until the closing extraction and
is timed without one meanwhile (EST-0027).

Outputs
-------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``eco.odb``, ``eco.sdc``, ``eco.v``
     - the result, its constraints (those of the start) and its netlist
   * - ``eco_report.md``
     - counts, and the slack of the changed endpoints and of ``trig_in``
       before and after at SS and FF
   * - ``eco_frozen_except.toml``
     - the start cells that the ECO removes and the registers that it adds,
       each with its reason, for the ``except`` list of ``[frozen]``
   * - ``records/``
     - endpoint slack tables, the start's cells, the removed cells and the
       counts of each step
