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
tile 2, 91      the tile clock gate forced on. The enable only saves power:
                with the clock always on, data, valid flags and kernels
                still move together and every output is the same.
tile 3          (draw on the kernel copy) bit 3 of the hold count stuck at
                1: the count never reaches zero, so the tile clock stays
                enabled, the same as the gate forced on above.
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
