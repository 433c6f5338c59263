Tile clock tree (run t6)
========================

The placed tile of run t5 went through the flow's clock tree stage with the
project's clock file: the tree was built, the ungated branch (control and
reset feedthrough, enable) was balanced against the gated root, the
constraints were read again with the port budgets counted from the mean
arrival on the built tree, and timing was repaired. The clock file reported::

    clock: 387 port registers, mean 290.9 ps, free branch -6.3 ps

so the port registers of both branches lie well inside the 30 ps that the
specification's clock check allows around the mean. Setup repair went from
-59.7 ps to +1.0 ps in the flow's own estimate, and hold repair inserted
2,464 buffers, mostly at the west inputs, as the hop budget intends:

    [INFO RSZ-0046] Found 574 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2464 hold buffers.

OpenSTA on the written database, slow corner only, with propagated clocks
and placement parasitics:

=====================  ==========
figure                 value
=====================  ==========
setup WNS              -8.96 ps
setup TNS              -66.3 ps
hold WNS (slow)        +13.0 ps
minimum period         898 ps
hold buffers           2.9% of the cell area, limit 8%
=====================  ==========

The largest skew that OpenSTA reports (209 ps) is the clock gate's own
enable check, from the ungated enable register to the gate at the root of
the tree, and is not a data path.

The netlist with its window copies kept apart (run t7) went through the
same stage as run t8::

    clock: 387 port registers, mean 289.5 ps, free branch -7.7 ps

=====================  ==========  ==========
figure                 t6          t8
=====================  ==========  ==========
setup WNS              -8.96 ps    -0.72 ps
setup TNS              -66.3 ps    -1.16 ps
hold WNS (slow)        +13.0 ps    +12.5 ps
minimum period         898 ps      889.7 ps
hold buffers           2,464       2,481
=====================  ==========  ==========

Not run: the fast corner in this session, and routing with extracted
parasitics, which sign-off times.
