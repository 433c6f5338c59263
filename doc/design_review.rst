Design review
=============

The plan was reviewed against the requirements before design work, and the
cases below were worked through it step by step. Each row gives the failing
case, its severity, the fix that is now in the specification, and the test or
run that covers it. Bench runs are named by their plusargs (``test=NAME``).
A second reading of the plan added C1 to C6. Rows E1 to E4 belong to the
burst length of release 1.1 and to the ECO that takes it into the routed
top. Rows S1 to S4 belong to the spare cells of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After an odd number of writes the request toggle is 1. A register
       reset alone clears it and the core performs a phantom write. A core
       reset alone repeats the last write at release, and a core reset held
       during a transfer leaves ``apb_pready`` low.
     - high
     - Each reset is synchronized into both domains. While the core is in
       reset it acknowledges every request with an error and performs
       nothing. While the register reset is asserted the core tracks the
       toggle without performing. Core registers have no copy in the
       register domain. Minimum lengths cover the other domain's
       synchronizer.
     - ``test=resets`` (each reset alone and both, swept over every
       ``reg_clk`` cycle of one access)
   * - R2
     - With LEN = 1 a second kernel set streams one cycle after the first
       set's swap strobe, and tile 0 swaps in beats 0 to 6 of the new set
       with beat 7 of the old.
     - high
     - The shadows hold one set. A stream starts only when no loaded set
       waits and the last strobe left at least 9 cycles earlier. A newer
       request replaces a waiting one.
     - ``test=kernels`` (back-to-back requests at LEN 1), ``test=banks``
       (back-to-back requests at LEN 256)
   * - R3
     - A kernel selected while stopped, then a trigger: the first pass runs
       with the old kernel while ``trig_out`` marks it as the first.
     - high
     - While stopped a request loads and swaps at once. ``START`` and
       ``ARM`` are refused while a load is pending.
     - ``test=kernels`` (load after reset, then start)
   * - R4
     - Tile clock gates stay shut during reset, so gated flops never see the
       synchronous reset, and an early close at stop freezes the last row
       in the alignment line.
     - high
     - The gate enable is forced on while the tile's reset is asserted and
       held for 13 - k cycles after the last entry. The ``rst_n`` minimum
       length covers the synchronizer, eight hops and the gate.
     - ``test=startstop`` (code 128 through idle), the clock gate check
       of the tile's gate bench, the four-state reset simulation,
       gate-level runs from random starts
   * - R5
     - One length register cannot follow a bank change: a length written
       before the change cuts the playing pass, one written after it makes
       the new bank's first pass too long.
     - high
     - Each bank has its own length register, refused while that bank is in
       use and latched with the bank at the boundary.
     - ``test=banks`` (lengths 2 and 3)
   * - R6
     - With lengths 2 and 3, outputs 92 to 95 of bank A's last row and 0 to 3
       of bank B's first row straddle the change.
     - medium
     - Windows that straddle a change use the symbols as transmitted, in
       the specification and in the model.
     - ``test=banks``, model test of the eight straddling outputs
   * - R7
     - The 768 DAC ports and the tile-chain scan outputs have no top rows
       for their port buffers.
     - high
     - A strip of top rows under the tile row and east of tile 7.
     - top placement and its electrical check
   * - R8
     - A 41 x 124 um tile at 54% leaves less area than the planned flops and
       term logic need.
     - high
     - The outline is sized from the synthesized cell area.
     - first synthesis and placed utilization in the runs table
   * - R9
     - Broadcasting the coefficient multiples takes most vertical tracks at
       every stripe boundary.
     - medium
     - Raw kernel bits run down the tile and the multiples are formed once
       per pair of phases.
     - the tile's first global route (run t9): no overflow, M3 at 40%
       and M5 at 7%
   * - R10
     - The six pattern SRAMs draw 24 mW in about 43 x 126 um, more than a
       2.0% top share of the drop allows.
     - medium
     - The split is 0.5% in the tile and 2.5% at the top, with M6 and M7
       straps over the banks.
     - ``ir`` at both levels
   * - C1
     - A kernel stream starts five cycles before the last boundary before a
       stop, so its set waits for a boundary that never comes, and every
       later start is refused while the load is pending.
     - high
     - While not playing, a loaded set swaps at once after its stream, also
       when the stream was still running as the last pass ended.
     - model test, ``test=kernels`` (load across the stop boundary)
   * - C2
     - The fixed trigger delay conflicts with a start that waits for a
       kernel load.
     - medium
     - ``ARM`` is refused while a load is pending and ``KSEL`` is refused
       while armed, so a trigger always starts at the fixed delay.
     - model test, ``test=registers`` (``ARM`` refused during a load,
       ``KSEL`` refused while armed), ``test=triggers``
   * - C3
     - A bank change requested while stopped waits for a boundary that
       never comes. ``bank_pending`` stays set, so every later ``BANK``
       write is refused and the requested bank counts as in use, and the
       next start plays the old bank.
     - medium
     - A ``BANK`` write while stopped selects the bank at once with nothing
       pending, and ``BANK`` and ``STATUS`` read the new bank. The start
       latches that bank's length. A change pending at a stop is completed
       without playing.
     - ``test=banks`` (changes while stopped read back, then a start and a
       trigger on the selected bank), ``test=startstop`` (LEN 1 on bank B,
       selected while stopped)
   * - C4
     - A register reset alone while the pattern plays. If the core took it
       as its own reset, the pattern would stop and the lengths, bank and
       kernel would be lost, and an access in flight could be performed in
       part.
     - high
     - A register reset alone holds ``apb_pready`` low, clears the staging
       register and ends the access in flight, which the core performs
       completely or not at all. The core's state, the pattern and the
       kernels are kept, and the pattern goes on playing.
     - ``test=resets`` (register reset alone while playing, with the core
       registers read back, during a kernel load, and swept over every
       ``reg_clk`` cycle of a marker write and of a kernel request), the
       testbench's check of ``apb_pready`` during the reset
   * - C5
     - The tile's input hold budget took neighbouring tiles as 40 ps apart
       and left out the 5% derate on the parts of the top's clock branches
       that two neighbouring tiles do not share.
     - high
     - The tile's constraints open a 70 ps hold window at its inputs: 30 ps
       between neighbouring tile clock pins once routed, 15 ps of derate on
       the unshared top branches, each bounded at 150 ps, and 25 ps of OCV
       on the tile's own tree.
     - flat timing (own check) on tile n1 and top n2: hold on every
       tile-to-tile hop at +128.6 ps or more at FF and +255.6 ps or more at
       SS. Tiles 3 and 4 split at the strip's root, and their branches
       below it take 167.3 and 157.9 ps at SS (n2), over the 150 ps bound,
       but their pins stand 9.3 ps apart, so the window uses 50.6 of its
       70 ps
   * - C6
     - A core reset during a kernel load. If the kernel store or a tile kept
       the request, the stream, the loaded set or a strobe in the alignment
       line, a set would be swapped in after the release, and the first
       start would play it while ``kset`` and ``KSEL`` read 0.
     - high
     - A core reset alone clears the active kernel to zero and returns
       every core register, ``STATUS`` included, to its reset value, so a
       start after the release is accepted and plays the zero kernel (every
       code 128) until a set is loaded.
     - ``test=resets`` (a core reset stepped one core edge at a time across
       a kernel load while stopped, and every third edge while playing,
       each followed by a start; a long reset; a reset with the tile clocks
       stopped), ``test=startstop`` (zero kernel after the power-on reset)
   * - L1
     - Placed, the last tile's alignment bypass and the shared window
       registers drove every phase through long buffer chains: stage 1 at
       -478 ps from the registered ``tile_index``.
     - high
     - An eighth alignment stage, which every tile passes, copied once per
       phase. The latency grows from 15 to 16 cycles, within the 18 of the
       specification, and the kernel and gate timing move with it.
     - runs t5 and t6, ``test=workload`` (latency 16), the model tests
   * - L2
     - Routed, scan stitching had joined each chain's last flop to its
       ``scan_out`` port, so four ports hung on functional nets with no
       buffer, and the others only by chance behind a repair buffer.
     - medium
     - The tile's ECO stage gives every output port a buffer of its own
       and moves the cell pins to a new net, so that the port keeps its
       name; it checks that no other net bears a port's name.
     - run s1 (``electrical``), the ECO's port check, run s6
       (``electrical``, ``equiv``)
   * - L3
     - Routed, the kernel's active term positions reached the far phase
       pairs through five load buffers in series across the tile: setup
       -12.3 ps after routing, -15.7 ps after an ECO round.
     - high
     - Each phase pair keeps its own copy of the active positions, swapped
       in with the kernel's set: the routed tile read -4.1 ps, and +1.4 ps
       after the ECO round in its chain to the GDS.
     - runs t10, k1 and t12, sign-off run s6 (``slack``), the bench
   * - E1
     - A burst ends at a boundary that no ``STOP`` announced. Without
       ``stop_pending``, a ``BANK`` write in the last cycles of playing is
       accepted as a change for a boundary that never comes, so
       ``bank_pending`` stays set after playing ends, as in C3. With LEN = 1
       the sequencer's ready flag, one edge behind ``stop_pending``, reaches
       the boundary after pass N too late, and pass N+1 starts.
     - high
     - ``stop_pending`` rises at the edge at which row 0 of pass N leaves
       and clears with ``playing``. A ``BANK`` write performed at that edge
       or later is refused, as with a pending stop. The burst sets the ready
       flag itself as row LEN-1 of pass N leaves, so the boundary after
       pass N gives the post-roll for every LEN.
     - ``test=triggers`` of release 1.1's bench, its burst edge part
       (``BANK`` writes placed at and before that edge and ``STOP`` placed
       around the last boundary, LEN 1 and 256), and ``test=startstop``,
       its burst part (LEN 1, 2 and 256, one to three passes, ``trig_out``
       counted)
   * - E2
     - Taking ``PASSES`` or clearing ``PLAYED`` under the trigger puts new
       loads and logic on ``trig_in``. It arrives 490 ps into the cycle and
       is the top's thinnest path, at +40.17 ps setup and +12.33 ps hold at
       sign-off.
     - high
     - No new logic reads ``trig_in`` or the qualified trigger.
       ``PASSES`` is taken and ``PLAYED`` cleared at S+1 from the
       registered start, where the pass length is latched, and the burst
       ends through the stop's post-roll path. The armed state, the start
       stages and ``playing`` keep their release 1.0 logic in the ECO.
     - runs b2 and b3 on the ECO'd top: the function comparison proves the
       armed state, the start stages and ``playing`` unchanged, and no new
       load lands on ``trig_in``. Its sign-off slack moved from +40.17 to
       +35.27 ps (setup, SS) and from +12.33 to +12.53 ps (hold, FF), since
       the new flops' clock buffers load the sequencer's clock feeds
   * - E3
     - A write of the read-only ``PLAYED`` had no defined answer. The
       sentence that every access to a core register is a transfer made it
       a transfer that the core refuses after about four ``reg_clk``
       cycles, while a write of ``STATUS`` already ends at once.
     - medium
     - A write of ``PLAYED`` ends at once with ``apb_pslverr`` and no
       transfer, as a write of ``STATUS`` does. The interface's Registers
       section names the accesses to core registers that end at once.
     - ``test=triggers``, its burst edge part (``PLAYED`` written while
       stopped and while playing, the count read back), model test of the
       register port
   * - E4
     - The top's ``scan_en`` transition is timed in no mode. Both sign-off
       modes hold it by case analysis, and the flow's constraints set it
       false, so its paths to the scan enables and the sequencer's clock
       gate are neither checked nor repaired.
     - medium
     - The ECO's constraints bound the paths through ``scan_en`` at the
       10 ns shift period, as the tile's flow constraints do.
     - run b2: the worst path through ``scan_en`` has 6,119.8 ps of slack
       against the bound at SS, and its hold from the port, 58.9 ps short
       before, is repaired to +2.4 ps at FF
   * - S1
     - A spare flop whose clock pin no clock reaches is an unclocked
       register pin, which fails ``constrained``. Hung on the clock tree, it
       is a new sink: at the top it moves the mean clock arrival, and with
       it the register to which the input budgets are referenced.
     - high
     - Each spare flop takes its clock from the leaf net beside its cluster
       (behind the clock gate in the tile), with D, SI and SE tied low and
       no chain. At the top only the clusters beside a leaf of the top's
       own registers hold a flop. The stage routes those leaf nets with the
       tie nets, and reports the budget references and ``trig_in`` before
       and after with sign-off's extraction and constraints.
     - spare stage runs sp4 (tile) and sp5 (top), ``spare_report.md``;
       sign-off ``constrained`` (t13, u2); own skew and flat timing on the
       databases with spares (o2: 34.3 ps, hold +3.6 ps at FF). Sign-off
       ``clocks`` fails in u2 on a leaf that the spare route moved, not on
       a spare flop (README, Open for release 1.2)
   * - S2
     - The own scan check compares the flops that it shifts through the
       chains with the scan flops of the netlist. Spare flops are in no
       chain, so every spare would read as a broken chain.
     - medium
     - The check leaves flops named ``spare_*`` out of the count and prints
       how many it left out. A flop that is not a spare and is in no chain
       still fails it.
     - ``make own-scan`` with the release 1.2 settings, and its bad input
       ``own-bad-spare`` (one spare flop of the tile renamed, which must
       fail), runs o1 and o2
   * - S3
     - The top's rows outside the west end (the DAC port buffer strip south
       of the tiles, the clock feed rows north of them, the strip east of
       tile 7 and the channels between the tiles) hold logic too, but a
       grid of full clusters over them would cost area for little use.
     - low
     - Those rows get small clusters (two INVx1, two BUFx2, a NAND2x1 and a
       NOR2x1 with their tie) at most 66.5 um apart along each strip.
     - runs sp3 and sp5: 42 small clusters, 59.2 um apart in the strips
       south and north of the tiles and 65.3 um in the east strip and the
       channels
   * - S4
     - The tile's utilization target is judged on the placed cells. With
       the spares added to the routed tile, the figure could leave 54%.
     - medium
     - Utilization is judged as release 1.0's placed cells plus the spares
       and their ties (under 125 um2 keeps it at 54%).
     - own targets on the tiles of runs sp2 and sp4 (o1, o2): 86.2 um2 of
       spares and ties, 54.2% placed with them (53.4% without)
