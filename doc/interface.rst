Interface of dpd_top
====================

dpd_top is the predistorter of one stress channel. Every core cycle it
reads one row of 96 PAM4 symbols from a pattern bank, filters it through
the active Volterra kernel and drives 96 unsigned 8-bit DAC codes on
``dac_code``. A host programs it over an APB3 port on its own clock. This
page gives what you see at the ports and in the registers, which is enough
to verify the block from. It describes release 1.1, which adds a burst
length, and Revisions lists what differs in release 1.0.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 889 ps or slower, at most a third of the ``reg_clk``
       period in functional mode
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 4 ns or slower, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``reg_clk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 16
     - ``reg_clk``
     - byte address, bits 1:0 must be zero
   * - ``apb_pwdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``reg_clk``
     - read data, registered
   * - ``apb_pready``
     - out
     - 1
     - ``reg_clk``
     - transfer done, registered
   * - ``apb_pslverr``
     - out
     - 1
     - ``reg_clk``
     - transfer refused, registered, valid with ``apb_pready``
   * - ``trig_in``
     - in
     - 1
     - ``clk``
     - start trigger, synchronous to ``clk``
   * - ``trig_out``
     - out
     - 1
     - ``clk``
     - high for the cycle that carries symbol 0 of a pass
   * - ``marker_out``
     - out
     - 2
     - ``clk``
     - high for the cycle that carries a programmed row
   * - ``dac_code``
     - out
     - 768
     - ``clk``
     - phase p in bits 8p+7:8p, registered
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10
     -
     - scan chains, see below

Chains 0 to 7 run through the eight tiles in tile order, chain 8 holds the
top's ``clk`` registers and chain 9 its ``reg_clk`` registers. ``scan_out``
reads 0 in the RTL because chains are stitched after synthesis. Hold
``scan_en`` at 0 in functional mode.

Symbols and codes
-----------------

A row is 192 bits. Symbol j (0 to 95) of a row is in bits 2j+1:2j, and
symbol 0 is transmitted first. Symbols are Gray coded.

=====  =====
bits   level
=====  =====
00     -3
01     -1
11     +1
10     +3
=====  =====

Output n is computed from symbols n-4 to n+4 of the transmitted stream
(window positions 0 to 8), so phases 0 to 3 of a row use the last four
symbols of the row transmitted before it, and phases 92 to 95 the first four
of the row transmitted after it::

    y(n) = sum(i = 0..8) c[i] * s(n-4+i)
         + sum(t = 0..TERMS-1) k[t] * s(a[t]) * s(b[t]) * s(c[t])

s(p) is the level at window position p. A position of 9 to 15 in field c
drops the third factor (a second-order term). A position of 9 to 15 in field
a or b makes the whole term zero. Coefficients are 10-bit two's complement
with 6 fraction bits. The exact sum is rounded half up, saturated and offset::

    code = clamp((y + 32) >>> 6, -128, 127) + 128

``TERMS`` is a build parameter of the RTL and reads back in ``ID``.

Kernel sets
~~~~~~~~~~~

A kernel set is 512 bits.

=====================  ============================================
bits                   field
=====================  ============================================
10i+9 : 10i            c[i], i = 0 to 8
90+22t+9 : 90+22t      k[t], t = 0 to TERMS-1
90+22t+13 : 90+22t+10  position a[t]
90+22t+17 : 90+22t+14  position b[t]
90+22t+21 : 90+22t+18  position c[t]
=====================  ============================================

Bits from 90+22*TERMS upwards are ignored. Set s (0 to 31) of a kernel SRAM
is SRAM word 2s (set bits 255:0) and word 2s+1 (set bits 511:256).

Registers
---------

All registers are 32 bits wide at word addresses. Reserved bits read as 0
and are ignored on writes. A register marked *core* lives in the ``clk``
domain, and an access to it is a transfer between the clocks (see
Transfers), except for three accesses that end at once without one. A read
of ``CTRL`` returns 0, and a write of ``STATUS`` or ``PLAYED`` ends with
``apb_pslverr``. Registers marked *reg* answer from the ``reg_clk`` domain.

========  ============  =====  ======  ===========================================
offset    name          type   domain  reset value
========  ============  =====  ======  ===========================================
0x0000    ``ID``        RO     reg     0x4450_02NN, NN = TERMS
0x0004    ``CTRL``      WO     core    reads 0 without a transfer
0x0008    ``STATUS``    RO     core    0
0x000C    ``BANK``      RW     core    0 (bank A)
0x0010    ``LEN_A``     RW     core    0 (one row)
0x0014    ``LEN_B``     RW     core    0 (one row)
0x0018    ``KSEL``      RW     core    0
0x001C    ``KMEM``      RW     core    0
0x0020    ``MARK0``     RW     core    0
0x0024    ``MARK1``     RW     core    0
0x0028    ``PASSES``    RW     core    0 (play until stopped)
0x002C    ``PLAYED``    RO     core    0
0x2000    pattern A     WO     both    rows of bank A, 0x2000 to 0x3FFF
0x4000    pattern B     WO     both    rows of bank B, 0x4000 to 0x5FFF
0x6000    kernel K0     WO     both    kernel SRAM 0, 0x6000 to 0x67FF
0x6800    kernel K1     WO     both    kernel SRAM 1, 0x6800 to 0x6FFF
========  ============  =====  ======  ===========================================

Any other address, or a write to ``ID``, ``STATUS`` or ``PLAYED``, ends at
once with ``apb_pslverr``. Reads of the memory windows return 0 at once,
without error.

CTRL
~~~~

A write carries at most one command bit. A write with two or more of bits
3:0 set is refused, and a write with none does nothing. Bits 31:4 are
ignored.

===  =========  ==============================================================
bit  command    effect
===  =========  ==============================================================
0    START      starts the first pass now, as if a trigger were sampled
1    STOP       stops at the next pattern boundary
2    ARM        arms the trigger
3    DISARM     clears the armed state
===  =========  ==============================================================

STATUS
~~~~~~

=====  ==================  ====================================================
bits   name                meaning
=====  ==================  ====================================================
0      ``playing``         rows are being read, from pre-roll to post-roll
1      ``armed``           the next sampled trigger starts the pattern
2      ``bank``            the bank that plays, or plays at the next start
3      ``bank_pending``    a bank change waits for its boundary
4      ``stop_pending``    a stop waits for its boundary or its post-roll, or
                           the last pass of a burst plays
5      ``kernel_pending``  a kernel request, stream or loaded set waits
6      ``kmem``            the active kernel SRAM
12:8   ``kset``            the kernel set last swapped in (0 after reset)
=====  ==================  ====================================================

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

==========  =====  ============================================================
register    bits   meaning
==========  =====  ============================================================
``BANK``    0      bank to play: 0 is A, 1 is B. Reads the bank that plays
                   after any pending change.
``LEN_A``   7:0    length of bank A minus one (1 to 256 rows)
``LEN_B``   7:0    length of bank B minus one
``KSEL``    4:0    kernel set to load. A write is a kernel request.
``KMEM``    0      active kernel SRAM, the one that sets are loaded from
``MARKn``   7:0    row that fires ``marker_out[n]``
``MARKn``   31     enable of ``marker_out[n]``
``PASSES``  15:0   passes that a start plays, 0 plays until stopped (see
                   Bursts)
``PLAYED``  15:0   passes completed since the last start, saturating at
                   0xFFFF
==========  =====  ============================================================

Memory windows
~~~~~~~~~~~~~~

The SRAMs have no byte or word enables, so a row is collected in a staging
register in the ``reg_clk`` domain and written whole.

==========  ==========================  ====================================
window      address of word w of row r  commit word
==========  ==========================  ====================================
pattern A   0x2000 + 0x20 r + 4 w       w = 5 writes row bits 191:0
pattern B   0x4000 + 0x20 r + 4 w       w = 5
kernel K0   0x6000 + 0x20 r + 4 w       w = 7 writes word bits 255:0
kernel K1   0x6800 + 0x20 r + 4 w       w = 7
==========  ==========================  ====================================

Word w holds bits 32w+31:32w of the row or kernel SRAM word. A write of a
lower word only fills the staging register and always succeeds. The commit
word is a transfer to the core, which writes the staged words and the commit
word into the SRAMs or refuses the write. Pattern words 6 and 7 are refused
at once, without a transfer.
The staging register is shared by all windows, so write all words of one
row before its commit word. A commit, accepted or refused, leaves the staged
words as they are. Row r of a pattern bank is 0 to 255, word r of a
kernel SRAM 0 to 63.

Operation
---------

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The sequencer launches one row address per core cycle while it plays. The
codes of the row whose address leaves the sequencer at edge A appear on
``dac_code`` after edge A+16, for all 96 phases. That is the latency of 16
cycles against the specification's 18.

A pass reads rows 0 to LEN-1 of the play bank, and passes repeat until
stopped or until a burst has played its last pass (see Bursts). The boundary
of a pass lies between its row LEN-1 and row 0 of the next pass. Before the
first pass the sequencer reads row LEN-1 once (pre-roll), and after the last
pass it reads row 0 of the same bank once (post-roll). Those two rows only
feed the windows of their neighbours. Their codes are 128, and ``trig_out``
and the markers stay low for them.

While one bank plays, every pass gives exactly the periodic output, the
first and the last included. Whenever no row is shown, every code is 128.

Start
~~~~~

A trigger is ``trig_in`` sampled high at a rising edge S of ``clk`` while the
block is armed and not playing. The pre-roll address leaves at edge S+2 and
row 0 at edge S+3, so ``trig_out`` and symbol 0 of the first pass appear
after edge S+19. ``armed`` clears at S. A trigger at S sees the armed state held
before S, so an ``ARM`` performed at S is too late for it and a ``DISARM``
performed at S does not stop it. A trigger while not armed, or while
playing, does nothing. ``START`` performed by the core at edge P starts the
same way with S = P.

``playing`` is set at edge S and clears at the edge after the post-roll
address has left. ``START`` is refused while ``playing``, ``armed`` or
``kernel_pending``.
``ARM`` is refused while ``playing`` or ``kernel_pending``. A trigger
therefore always starts at the fixed delay, and the first pass always uses
the kernel that was last selected.

Boundaries
~~~~~~~~~~

A change of play bank, a kernel change and a stop take effect at a boundary
only. The step from the pre-roll to row 0 of the first pass is not a
boundary. A bank change or stop performed at core edge P applies at the first
boundary whose next row address (row 0, or the post-roll) leaves at edge P+2
or later.

- Stop: the post-roll reads row 0 of the bank that played. ``playing`` and
  ``stop_pending`` clear after the post-roll address has left.
- Bank change: row 0 of the next pass comes from the new bank, whose length
  register is latched at the same boundary. Windows that straddle the
  boundary use the symbols as transmitted (the tail of the old bank's last
  row and the head of the new bank's row 0). ``bank_pending`` clears, and
  ``STATUS.bank`` changes, at the edge at which row 0 of the new bank
  leaves.
- A bank change pending at a stop is completed without playing: the
  post-roll reads the old bank, and the new bank plays at the next start.

Bursts
~~~~~~

``PASSES`` sets the number of passes that a start plays. With ``PASSES`` =
N, from 1 to 65535, the start plays exactly N passes and the boundary after
pass N acts as a stop. The post-roll reads row 0 of the bank that played
pass N, ``playing`` clears after the post-roll address has left, and
``trig_out`` has fired once for each of the N passes. Latency and codes are
those of a stop. With ``PASSES`` at 0, its reset value, a start plays until
you stop it.

A pass is completed at the edge at which the address of its row LEN-1 leaves
the sequencer, for every LEN from 1 to 256. ``PLAYED`` counts the passes
completed since the last start and holds at 0xFFFF. The pre-roll and the
post-roll are not passes. A read of ``PLAYED`` performed at the edge that
completes a pass returns the old count, and one performed at the next edge
returns the new count.

The start takes ``PASSES`` and clears ``PLAYED`` at edge S+1, where it also
latches the pass length. A ``PASSES`` write performed at S or earlier
applies to that start, and one performed later applies to the next start.
A ``PLAYED`` read performed at S+1 still returns the count of the previous
start. You can write ``PASSES`` while armed or playing.

``stop_pending`` rises at the edge at which row 0 of pass N leaves (S+3 for
N = 1) and clears with ``playing``. A ``BANK`` write performed at that edge
or later is refused, as with a pending stop. Note that a write performed at
that very edge is refused too, although a ``STATUS`` read performed there
still shows ``stop_pending`` low. With one-row passes no boundary follows
that edge for the change to apply at.

The special cases follow the rules for a stop:

- A ``STOP`` that applies at an earlier boundary ends the burst there, and
  ``PLAYED`` keeps the passes completed until then. A ``STOP`` that applies
  at the burst's last boundary gives a single post-roll.
- A bank change applies at its boundary as usual, and passes of either bank
  count, each with its own bank's length. A change still pending at the
  burst's last boundary is completed without playing.
- A kernel swap at or after the burst's last boundary behaves as at a stop
  (see Kernel loading).
- With ``PASSES`` at 0, ``PLAYED`` stays at 0xFFFF after 65535 passes while
  the pattern plays on. A burst of 65535 passes ends with ``PLAYED`` at
  0xFFFF.

Kernel loading
~~~~~~~~~~~~~~

A kernel request (a write of ``KSEL``) reads the selected set from the
active kernel SRAM and streams it in 8 beats over the kernel bus into every
tile's shadow registers. A swap strobe then copies the shadows into the
active kernel at a boundary. An output whose centre symbol belongs to the
new pass uses the new kernel, even when its window reaches into the old
pass.

The timing is given at the top's launch register, which a row leaves at its
address edge plus 3.

- A request performed at edge P starts its stream, with beat 0 at the launch
  register at edge B = P+4 or later, as soon as no stream runs, no loaded
  set waits, and the last swap strobe left at least 9 cycles before B.
  Beats 1 to 7 follow on consecutive edges.
- A newer request replaces a waiting one whose first SRAM read has not
  been issued. That read is issued three edges before beat 0.
- While playing, the loaded set swaps at the first boundary whose last old
  row leaves the launch register at edge B+16 or later (the stream has then
  reached tile 7).
- While not playing, the loaded set swaps at once, with a strobe at edge
  B+16 or Q+4, whichever is later, where the post-roll address left at Q.
  This also covers a stream that was still running when the last pass
  ended.
- ``kernel_pending`` is set from the request until the strobe leaves the
  launch register, and ``kset`` changes at that edge. The tiles load the new
  set at the strobe edge plus 10, so the row after the strobe row is the
  first to use it.

Markers and trig_out
~~~~~~~~~~~~~~~~~~~~

``trig_out`` is high for the cycle that carries symbol 0 of each pass, the
first included. ``marker_out[n]`` is high for the cycle that carries row
``MARKn[7:0]`` of any pass while ``MARKn[31]`` is set. Both follow the row
through the same 16 cycles as the codes, and neither fires for pre-roll or
post-roll rows. The enable and row are the values held before the edge at
which the row address leaves.

Transfers between the clocks
----------------------------

A register access that needs the core sends a request from ``reg_clk`` to
``clk`` with its address and data held, and waits for the core's answer.
The request leaves at the ``reg_clk`` edge that ends the setup phase, and the
core performs the access within four ``clk`` cycles after that edge. Every
answer returns to ``reg_clk`` through a two-stage synchronizer, so such an
access ends after three to five wait states, three or four at the rated
clocks (after a reset, see Resets). Accesses that stay in the ``reg_clk``
domain complete with no wait state.

Who wins where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core decides a refusal in the cycle in which it performs the access and
returns it with the answer. An access performed at edge P sees the state
held before P, and its effect shows from P+1. A pattern or kernel commit
writes its SRAM at P+1. A refused access changes nothing.

A bank is *in use* while it plays, while a change to it is pending, and
while the block is armed with it selected.

================================  ==========================================
access                            refused when
================================  ==========================================
pattern commit (word 5)           its bank is in use
pattern word 6 or 7               always, at once without a transfer
``LEN_A``, ``LEN_B`` write        that bank is in use
``BANK`` write                    ``armed``, ``bank_pending`` or
                                  ``stop_pending``, and at the edge at
                                  which a burst raises ``stop_pending``
kernel commit (word 7)            its SRAM is the active one (``kmem``)
``KMEM`` write                    ``kernel_pending``
``KSEL`` write                    ``armed``
``CTRL`` ``START``                ``playing``, ``armed`` or
                                  ``kernel_pending``
``CTRL`` ``ARM``                  ``playing`` or ``kernel_pending``
``CTRL`` with two or more bits    always
``PLAYED`` write                  always, at once without a transfer
any core access                   the core is in reset
================================  ==========================================

A ``BANK`` write while stopped selects the bank at once. While playing, a
write of the other bank requests a change, and a write of the playing bank
does nothing. ``STOP`` while not playing, or with a stop pending, does
nothing. ``ARM`` while armed and ``DISARM`` while not armed do nothing.

Resets
------

Both resets are asynchronous inputs. Each is synchronized into its own
domain and into the other one, and every register takes it synchronously.

=============  =====================================  =======================
reset          minimum asserted length                what it clears
=============  =====================================  =======================
``rst_n``      24 ``clk`` cycles and 4 ``reg_clk``    sequencer, kernel store,
               cycles, whichever is longer            triggers, core registers,
                                                      the tiles
``reg_rst_n``  4 ``reg_clk`` cycles and 8 ``clk``     staging register, APB
               cycles, whichever is longer            port, request handshake
=============  =====================================  =======================

A core reset alone stops the pattern at once without a post-roll, returns
every core register to its reset value (``PASSES`` and ``PLAYED`` to 0),
clears the active kernel to zero, and ends with every code at 128 and
``trig_out`` and ``marker_out`` low within 16 ``clk`` cycles of ``rst_n``
falling. While the core is in reset, every access that needs the core ends
with ``apb_pslverr``, an access that was already waiting included, unless
the core performed it before the synchronized reset reached it (at most
three ``clk`` cycles after ``rst_n`` falls). From three ``reg_clk`` cycles
after ``rst_n`` falls until it rises, such an access ends in its access
phase with no wait state. Core registers have no copy in the ``reg_clk``
domain, so a read after the reset returns the reset values. The staging
register keeps its words. ``trig_in`` is ignored.

A register reset alone holds ``apb_pready`` low from four ``reg_clk`` cycles
after ``reg_rst_n`` falls until the port leaves its reset, clears the
staging register and ends any access in flight. Such an access is either
performed by the core completely or not at all, and which one is free, as
long as the clocks stay in the range given under Ports. The core's state,
the pattern and the kernels are kept, and the pattern goes on playing.

An access may start in the first cycle after either reset rises at its
pin. It completes once the synchronized resets have released, and an access
that needs the core and starts within 3 ``reg_clk`` cycles after ``rst_n``
rises may still be refused. After ``reg_rst_n`` rises, the port stays in
reset until the third or fourth ``reg_clk`` edge. An access that starts
before then waits with ``apb_pready`` low, and its request to the core
leaves at that edge.

Memories
--------

======================  ===============  ============  ====================
instance                macro            size (um)     use
======================  ===============  ============  ====================
pattern A0 to A2        fakeram_256x64   16.72 x 42.0  bank A, row bits
                                                       64i+63:64i in Ai
pattern B0 to B2        fakeram_256x64   16.72 x 42.0  bank B
kernel K0, K1           fakeram7_64x256  33.25 x 46.8  32 sets each
======================  ===============  ============  ====================

The pattern SRAMs of the bank that plays are read every cycle. The host's
writes go only to a bank that is not in use and to the kernel SRAM that is
not active, so an SRAM never sees a host write and a read in one cycle.

Revisions
---------

Release 1.1 adds the burst length. With ``PASSES`` at 0, its reset value,
release 1.1 plays exactly as release 1.0, so software written for release
1.0 runs on it unchanged. Read ``ID`` bits 15:8 to tell the revisions apart
before you use ``PASSES``.

================================  ======================  ======================
behaviour                         release 1.0             release 1.1
================================  ======================  ======================
``ID`` bits 15:8                  0x01                    0x02
any access to 0x0028 or 0x002C    ends at once with       ``PASSES`` and
                                  ``apb_pslverr``         ``PLAYED``
end of playing                    after a ``STOP``        also after pass N with
                                                          ``PASSES`` = N
``stop_pending`` set by           ``STOP``                also row 0 of a
                                                          burst's last pass
``BANK`` write refused            ``armed``,              also at the edge at
                                  ``bank_pending``,       which a burst raises
                                  ``stop_pending``        ``stop_pending``
================================  ======================  ======================
