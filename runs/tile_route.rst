Tile detailed route, ECO round and sign-off (runs t10, t11, s1 to s5)
====================================================================

Run t10 took the globally routed tile of run t9 (RTL of the latency-16
alignment line, unchanged since) through ``make tile-route`` and the stage
that is now ``tile-final``: detailed routing at 8 threads, fill, the flow's
final report with extracted parasitics, and the GDS.

Detailed routing ended with no violation after 42 minutes::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length on LAYER M3 = 107654 um.
    Total wire length on LAYER M4 = 51280 um.
    Total wire length on LAYER M5 = 13784 um.
    Total wire length on LAYER M6 = 298 um.

The final report, with parasitics extracted from the routed wires, read
setup -12.32 ps (TNS -164 ps) where the global route's estimate had read
+0.5 ps, and 85 pins over the 320 ps slew limit.

Sign-off run s1 on t10
----------------------

``signoff run signoff/dpd_tile.toml -j 8`` on the t10 database and GDS
(build/signoff/dpd_tile, 1,199 s). 24 checks passed, among them bench,
coverage, mutants, gatesim, equiv, rtl, crossings, routing, drc, lvs,
grid, power (11.85 mW), ir, clocks, constrained, sdc and exceptions.
Three failed:

=============  ==============================================================
check          finding
=============  ==============================================================
slack          setup -12.3 ps at SS in ``func``, 34 of 8,585 endpoints;
               hold -11.8 ps at SS (-9.3 at FF) on three ``tile_index``
               inputs into the ``index`` register, in both modes
electrical     85 pins over the slew limit at SS (worst 453 ps at the input
               of a DAC output buffer, limit 320 ps); ``scan_out[4]`` to
               ``scan_out[7]`` joined to logic with no buffer
record         no row yet in ``runs/signoff.csv`` (first run)
=============  ==============================================================

The setup paths are the kernel broadcast that the placement record named as
the next risk: ``u_kernel/active`` through an inverter and three load
buffers in series (fanouts 26, 25 and 30, each with 37 to 42 ps of wire
delay at slews of 113 to 127 ps) into the term decode of pair 0, phase 1::

    u_kernel/active[190]$_SDFFE_PN0P_/QN    355.6 ps
    load_slew6236/Y                         606.5 ps
    g_pair[0].g_phase[1].u_phase/_2902_/C   644.0 ps
    ... adder tree ...
    first[4]$_DFF_P_/D                     1106.3 ps   required 1094.0 ps

The hold misses are the ``tile_index`` straps: their budget allows a change
40 ps before the tile's mean clock (241 ps here), while ``index`` sits on
the ungated register branch, clocked 38 ps later (279 ps).

The scan ports: the stitching joined each chain's last flop to its
``scan_out`` port. Where that flop also feeds logic (chains 4 to 7) the port
hung on the functional net itself; chains 0 to 3 passed only because the
repair had put a buffer on those nets.

The ECO round (run t11)
-----------------------

``make tile-eco`` (``flow/lib/eco.tcl``) reads the routed tile, extracts its
wires, gives every output port a buffer of its own, repairs slew, setup and
hold from the extracted parasitics, and routes again. Three attempts:

1. Only the nets whose pins changed lost their wires. The detailed router
   still took guides for every net from the global route in memory and
   reached 1.1 million violations at 80% of its first pass; the run was
   stopped.
2. Every signal wire taken up and the block routed again. The port buffers
   had moved each port to a new net, so the old net kept the port's name
   and the written netlist joined the two: sign-off run s2 found loops
   through four port buffers, fighting drivers on ``scan_out[0]`` to
   ``[3]``, and 23 registers of pair 0 unequal to the RTL. The port check
   that the round now ends with fails on that database::

       eco: FAIL net scan_out[0] has the name of port scan_out[0], which is on port_net_0

   and passes on the routed tile before the round.
3. Port buffers that leave the port on its net and move the cell pins to a
   new one. The round ended with::

       eco: before: setup WNS -12.32 ps, TNS -164.2 ps, hold WNS -10.29 ps, 85 slew and 0 capacitance violations
       eco: 8 output ports given a buffer of their own
       eco: 155 instances added, 7 resized or moved
       eco: detailed route ends with 0 violations
       eco: every port has its own net, and every output port one driver
       eco: after: setup WNS -8.84 ps, TNS -80.8 ps, hold WNS 8.86 ps, 4 slew and 0 capacitance violations

Sign-off run s3 on that database passed slack except setup (-8.8 ps),
structure, equiv and rtl, but its ``routing`` check failed on 11,918 M2,
658 M3, 358 M4 and 10 M5 minimum-area markers and 3,699 corner-spacing
markers, where run s1 on the flow's own route had none. The round's DEF
holds 658 ``RECT`` entries against 73,083 in the flow's: its detailed route
added no minimum-area patches, although its own count ended at 0. Its
``lvs`` also found 6 M2 end segments of 3 nm, each inside the M2 of a via
at its start, missing from the GDS. The cause of the missing patches is not
found; the round's detailed route runs in a session of its own rather than
the flow's route step, which is the next thing to compare.

So the tile goes to GDS from the flow's own route (t10), ``tile-eco``
writes ``5_4_eco.odb`` beside it, and the four misses of run s1 stand in
``signoff/pending``. The round's port buffers, hold and slew repairs are
kept for when its route is sound.

Sign-off runs s4 and s5 on t10
------------------------------

Run s4 (``--record``) wrote the tile's figures to ``runs/signoff.csv``; it
had started before ``signoff/pending`` was written and so ended FAIL. Run
s5, with the pending list, ended OPEN: ``slack`` and ``electrical`` fail on
exactly the rows listed, and every other check passes, among them routing,
drc, lvs, grid, ir, power (11.85 mW on the bench's workload), gatesim,
equiv, rtl, crossings, mutants and coverage. The figures are those of s1.

The missing patches: cause
--------------------------

The patches are lost to ``extract_parasitics``, not to the detailed route.
Read with odb's wire decoder, the flow's routed tile (``5_2_route.odb`` of
t10) holds 72,425 patch rectangles in its wires (53,113 on M2, 15,964 on
M3, 3,101 on M4 and 247 on M5), and the round's ``5_4_eco.odb`` none. The
same count on t10's ``5_2_route.odb`` read, extracted with
``extract_parasitics`` and written again gives none: the extraction rewrites
each net's wire in memory without its rectangles, and the round wrote its
database after its closing extraction. The round now writes its database
before that extraction; it takes up every signal wire after the opening
extraction anyway, and with nothing to repair it copies its input rather
than writing the extracted one. The 6 M2 end segments of 3 nm that its GDS
lost are taken to have the same cause, which the next round's ``lvs`` will
show. With that, the round is in the chain to the GDS: ``tile-final`` takes
its database (``5_4_eco.odb``) in place of the flow's density fill, which on
this platform only copies the routed block.

Run t12: the kernel copy, routed, with the ECO round in the chain
-----------------------------------------------------------------

``make tile-final`` at 8 threads on the RTL with the per-pair position
copies (``kernel_copy.rst``): synthesis to detailed route as in k1 (46 min
of detailed route, no violation), then the ECO round (44 min, most of it
the detailed route of the whole tile again), then the final report and the
GDS (4 min). The round's lines::

    eco: before: setup WNS -4.09 ps, TNS -45.2 ps, hold WNS -26.00 ps, 46 slew and 0 capacitance violations
    eco: 8 output ports given a buffer of their own
    eco: 192 instances added, 8 resized or moved
    eco: detailed route ends with 0 violations
    eco: every port has its own net, and every output port one driver
    eco: wrote 5_4_eco.odb
    eco: after: setup WNS 1.42 ps, TNS 0.0 ps, hold WNS 8.69 ps, 0 slew and 0 capacitance violations

Its database holds 75,805 patch rectangles (54,970 on M2), as a route of
the flow's own does.

Sign-off run s6 (``signoff run signoff/dpd_tile.toml -j 6``, 1,424 s, with
the flow's top route beside it) passed 26 checks and failed one:

- passed: lock, placement, size, structure, design, crossings, grid,
  equiv, lvs, parasitics, electrical (13 of 13), slack (30 of 30: setup
  +1.4 ps, hold +10.1 ps), corners, rtl, exceptions, constrained, clocks,
  sdc, coverage, routing, bench, power (12.34 mW), gatesim, ir, drc and
  mutants;
- failed: ``record``, whose six figures (cell area 6,603 against 6,363 um2,
  hold, power, synthesized cells 46,210 against 43,893, timed endpoints and
  wire length) stood for t10 and its RTL. Run s7 is the same run with
  ``--record``, which writes the new figures to ``runs/signoff.csv``.

Run s7 (``--record``, 1,459 s) ended **SIGNOFF PASS dpd_tile**: the same 26
checks passed, and ``record`` wrote the 18 figures rather than comparing
them (``runs/signoff_tile_s7.txt``).

``lvs`` found none of the 3 nm end segments that the first round's GDS had
lost, and ``routing`` no minimum-area marker. ``signoff/pending`` holds no
tile row.
