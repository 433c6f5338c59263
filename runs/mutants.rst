Mutants and coverage
====================

``signoff run --only bench,coverage,mutants`` at both levels on commit
``da84774`` (latency 16), after the bench gained the checks below. Both
levels pass their bars.

=========  ============  ===========  ===========  ===========
level      all mutants   control      lines        branches
=========  ============  ===========  ===========  ===========
dpd_top    29 of 30      17 of 20     97.7%        97.5%
dpd_tile   29 of 30      19 of 20     100%         100%
=========  ============  ===========  ===========  ===========

With the per-pair copy of the term positions (``runs/kernel_copy.rst``)
the tile's RTL changed and its draw with it: ``signoff run --only
lock,design,bench,coverage,mutants`` on that RTL caught 28 of 30 mutants
(one set aside by ``signoff``'s rule) and 19 of 20 control mutants, with
100% of lines (78) and branches (39). Its survivors are tile 1, 3 and 91
below.

Two survivors of the first draw were answered by better tests:

- The register domain's immediate refusal while it sees the core reset
  (``dpd_regs``) was only seen as a refusal, which the core also gives. The
  bench now checks that such an access ends with no wait state, as the
  interface document requires. A copy of ``dpd_regs`` without the immediate
  refusal fails that check.
- The tile's reset term in its clock enable (``dpd_tile``, survivor 92 of the
  tile) is caught by a new step of ``test=resets``: a minimum-length core
  reset while the tile clocks are stopped must still clear the kernel.

The clock gates' test enables are set aside by the ``[[inserted]]`` entry,
since ``scan_en`` is 0 in functional mode.

Tile clock gate check
---------------------

Tile survivors 3 and 91 of the kernel copy draw, and survivor 2 of the
draw before it, leave the tile clock enabled for good: the hold count never
reaches zero, or the enable is stuck at 1. Nothing differs at the ports,
because the gated registers only reload what they hold. The plan still
relies on the gate. It opens two cycles before data arrives, holds for
13 - k edges after the last entry so that the tile drains to code 128, and
is forced open while the tile's reset is asserted. The idle state of the
requirements (pattern stopped, kernels held, register port live) needs it
shut.

The testbench now checks that in every tile. A check module bound into
``dpd_tile`` reads the tile's control register (``ctl_out``), its reset
(``rst_n_out``) and the edges of the clock gate cell inside the tile, and
judges every core edge:

=======================================================  ============
condition at the edge                                    tile clock
=======================================================  ============
tile reset asserted in the cycle before                  must run
row, kernel beat or swap loaded at this edge or the one  must run
before
any entry, wake included, loaded 2 to 13 - k edges       must run
before
no reset, and no entry at this edge or in the 13 - k     must stay
edges before                                             shut
=======================================================  ============

A reset clears the entries seen before it, since it also clears what the
tile had taken in. The check arms once the tile's reset has been asserted
for 16 edges, so that a random start settles first. The gate cell is found
by its instance name under the tile, which keeps the check working on the
flattened tile of a mutant and on netlists, where the gate's output net
loses its name. The host adds idle windows in which no tile clock may run:
after a stop with ``STATUS`` polled (``test=workload``), after a stop with
register and pattern writes, and after a kernel load while stopped
(``test=startstop``). Each window opens 20 edges after the ``STATUS`` read
that shows the stop or the end of the load, because the last wake reaches
tile k at most k + 4 edges after the post-roll address leaves and holds it
for 13 - k edges more.

The first draw with the check in the design's own bench failed the design
check::

    FAIL  design       13 of 14 items passed, 29 s
            fail bench/inside: 2 places where the bench reaches inside the design:
            tb/dpd_tb_pkg.sv:1277 bind dpd_tile, tb/dpd_tb_pkg.sv:1284 bind ICGx1_ASAP7_75t_L

The bound modules therefore stand in a file of their own
(``tb/dpd_tb_gate.sv``) that only a second bench compiles, the
``[[extra_bench]]`` of the tile's sign-off configuration. It runs
``test=workload``, ``test=kernels``, ``test=startstop`` and ``test=resets``
(seed 1), each with ``+gates``, which makes a run fail unless the check has
armed in all eight tiles. ``make bench-gates`` runs the same four. An extra
bench counts in the draw but not at a release, where only the design's own
bench binds, so at a release tile 3 and 91 count as survivors again. The
top's configuration has no gate bench: its mutants flatten the tiles into
``dpd_top``, where the bind finds no ``dpd_tile``, and ``+gates`` would
then fail every run.

To see the check fail, the gate bench was built on copies of the RTL with
one change each and run with ``test=startstop``, ``test=workload`` and
``test=resets`` (seed 1). Every run failed on the check's first line below.

=======================================  ===================================================
change in the copy                       first failure, tile 0
=======================================  ===================================================
enable stuck at 1, like tile 91          clock gate open at core edge 45 with no reset and
                                         no entry in the last 14 edges
bit 3 of the hold count forced to 1      open at core edge 479 (``test=startstop``)
after each decrement, like tile 3
``HOLD_BASE`` 12, one edge too long      open at core edge 479
``HOLD_BASE`` 10, one edge too short     shut at core edge 478, where the tile drains its
                                         last entry
reset term left out of the enable        shut at core edge 17, where the tile is in reset
top's wake stuck at 1                    ``tile 0 clock ran for 317 edges after the stop``
                                         in an idle window, which ``test=resets`` lacks, so
                                         that run passed
=======================================  ===================================================

Draw with the gate bench
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/dpd_tile.toml --only lock,design,bench,mutants -j 3``
and the same for ``dpd_top``, on the RTL of commit ``30f8952``, which the
later commits up to ``f80d534`` leave unchanged. The testbench is that of
the working tree, with the new steps for review cases C3, C4 and C6 (see
the design review). Outputs are in ``build/verif_v2/tile_mutants`` and
``build/verif_v2/top_mutants``. Both levels pass lock, design, bench and
mutants. The tile's run took 256 s and the top's 843 s.

=========  =====================  ===========================  ============
level      draw                   all mutants                  control
=========  =====================  ===========================  ============
dpd_tile   kernel copy, before    28 of 30 (1 set aside)       19 of 20
dpd_tile   with the gate bench    29 of 30 (1 set aside)       20 of 20
dpd_tile   design bench alone     28 of 30                     19 of 20
dpd_top    with the new bench     29 of 30 (2 equivalent,      17 of 20
                                  1 set aside)
=========  =====================  ===========================  ============

In the tile's draw, 3 and 91 are caught by ``test=startstop,gates`` of the
gate bench. Mutant 2 of this draw is another one (a shadow register input
of ``dpd_tile_kernel``), caught by ``test=startstop``. The top's draw is
the same as before: its tile mutant 1 and its three port mutants survive.
Separate ``--only coverage`` runs, made before the last bench step (a
kernel of its own for set 0 of K0 in ``test=resets``), kept the figures of
the table above. The tile, with the gate bench, covered all of its 78 lines
and 39 branches (126 s), and the top 97.7% of lines and 97.5% of branches
(93 s). Gatesim and the rest of sign-off were not run.

Survivors
---------

These remain, each with the reason that no test at the ports can show it:

==============  ==========================================================
survivor        reason
==============  ==========================================================
top 92          ``request_write`` cleared on the immediate refusal. That
                refusal sends no request, and the next core access writes
                ``request_write`` again before it sends one.
top 96          the launch state's reset arm. That state is only reached
                after a register reset shorter than the specified minimum:
                3,000 random register resets of the minimum length against
                accesses in flight never reached it, while resets of one or
                two ``reg_clk`` cycles did.
top 106         the idle state's ``apb_psel`` match stuck at 1 for
                ``request_write``. Outside the idle state it only reloads
                ``apb_pwrite`` of the access in progress, which APB3 holds
                through the transfer.
top 1           bit 1 of the hold count decrement inverted in tile 3.
                From its load value of 8 the count runs 8, 5, 6, 7, 4, 1, 2,
                3, 0, so it is nonzero in exactly the same cycles as 8 down
                to 0, and the clock enable never differs.
tile 3, 91      (draw on the kernel copy, 2 in the draw before) the tile
                clock enabled for good. The ports show no difference, so
                only the gate bench catches them, and at a release they
                survive.
tile 1          (draw on the kernel copy) one bit of a phase pair's reset
                term positions inverted. The kernel's active coefficients
                reset to zero at the same time, so every term is multiplied
                by zero whatever samples its positions select, and the
                positions change only with the coefficients, at the next
                kernel swap.
==============  ==========================================================

Top 96 can be reached by an input (a register reset shorter than the
minimum), so it is not excluded from coverage, and it is listed here instead.
The coverage exclusion in ``dpd_regs`` covers the core's refusal arms that
no write reaches, because the port refuses writes of ``ID``, ``STATUS`` and
unmapped addresses itself.

Release 1.1
-----------

``signoff run signoff/dpd_top_burst.toml --only
lock,design,bench,coverage,mutants`` on the patched copy of the sources
(run b1) draws the mutants again on release 1.1's RTL. Both bars are met,
with the burst tests folded into release 1.0's twelve runs.

=============  ============  ===========  ===========  ===========
configuration  all mutants   control      lines        branches
=============  ============  ===========  ===========  ===========
dpd_top_burst  29 of 30      17 of 20     97.8%        97.6%
=============  ============  ===========  ===========  ===========

The four survivors were worked through by hand, and none can be shown at
the ports by a legal sequence (both clocks at their periods in any phase,
each reset held at least its minimum length). The testbench in
``tests/survivors`` checks each argument by simulation. It derives the
mutated ``dpd_regs`` and ``dpd_tile`` from release 1.1's RTL, runs each
beside the unmodified module under random stimulus with legal resets, and
compares every output 1 ps after every clock edge. A control must differ:
in the port, the immediate refusal in core reset answered without
``apb_pslverr`` (the arm of survivor 92, not a mutant of the draw), and in
the tile, the change of survivor 2 placed in tile 0. ``make survivors`` (run
sv1) passed in 76 s on four processes. Every survivor's
argument holds in the run: 92 and 106 change ``request_write`` without a
difference at the outputs, ``PORT_LAUNCH`` is never reached, and the clock
gate of tile 3 is the same at every edge. Only with register resets shorter
than the minimum does 96 show. The run also corrected the item on survivor 2
below, which had listed tile 7 among the tiles where the change shows. From
its load value of 4, tile 7 counts 4, 1, 2, 3, 0, so its clock gate does
not change either.

========================  ========  ==========  ===============  ==========================
mutant                    seeds     simulated   differing edges  inside the module
========================  ========  ==========  ===============  ==========================
port, control             1 to 8    160 ms      2,358,862        428,994 of 7,233,642
                                                                 accesses refused at once
                                                                 in core reset
port, 92                  1 to 8    160 ms      0                ``request_write`` differs
                                                                 at 1,903,899 edges
port, 106                 1 to 8    160 ms      0                ``request_write`` differs
                                                                 at 5,764,375 edges
port, 96                  1 to 8    160 ms      0                ``PORT_LAUNCH`` at 0 edges
port, 96, short resets    1 and 2   20 ms       140              ``PORT_LAUNCH`` at 2,285
                                                                 edges
tile 3, survivor 2        1 to 4    7.1 ms      0                hold count differs at
                                                                 1,648,834 edges, clock
                                                                 gate at none
tile 0, control           1         178 us      75,591           clock gate at 9,858 edges
tiles 1, 5, 7             1         178 us      0                clock gate at none
                                    each
tiles 2, 4, 6             1         178 us      74,183 to        clock gate at 10,025 to
                                    each        93,127           13,885 edges
========================  ========  ==========  ===============  ==========================

- Survivor 96, the core-reset arm of ``PORT_LAUNCH`` in the logic of
  ``request_toggle`` (``dpd_regs``). The port enters ``PORT_LAUNCH`` only
  from ``PORT_IDLE`` while its answer toggle differs from its request
  toggle. Between resets the request toggle flips only at the edge that
  enters ``PORT_WAIT``, and the port leaves ``PORT_WAIT`` only once the
  answer toggle matches, so the handshake is idle at every ``PORT_DONE``
  and ``PORT_IDLE`` edge. A register reset of its minimum length (four
  ``reg_clk`` cycles) outlasts the core's copy of the toggle (three ``clk``
  edges) and its synchroniser, so the first edge out of reset also sees
  the handshake idle. ``PORT_LAUNCH`` is unreachable, and so are the
  uncovered lines and branches of that state in the coverage report. With
  a register reset shorter than its minimum the state is reached and the
  mutant shows.
- Survivors 92 and 106, ``request_write`` cleared when an access is refused
  in core reset, and loaded while ``apb_psel`` is low (``dpd_regs``).
  ``request_write`` is read only at the ``PORT_WAIT`` edge that ends an
  access and by the core while its request is pending. Since
  ``PORT_LAUNCH`` is unreachable, every ``PORT_WAIT`` follows the
  ``PORT_IDLE`` edge that loaded ``request_write`` and flipped the toggle,
  and no ``PORT_IDLE`` edge falls while the core's request is pending. The
  value that either mutant writes is always overwritten before it is read.
- Survivor 2, bit 1 of ``hold_count - 1`` inverted in tile 3
  (``dpd_tile``). ``hold_count`` reaches the outputs only through
  ``hold_count != 0``. Tile 3 loads 8 at a wake, and the mutant counts 8,
  5, 6, 7, 4, 1, 2, 3, 0 where the design counts down from 8: both are
  nonzero for exactly eight edges, so the clock enable is the same at
  every edge. In tiles 0, 2, 4 and 6 the same change shows, and tiles 1, 5
  and 7 hide it as tile 3 does, but the draw placed it in tile 3.
