Tile global route (run t9)
==========================

The tile of run t8 was globally routed on M2 to M6 with the flow's layer
adjustments. The plan feared that the window and kernel wiring would fill
the vertical tracks at the stripe boundaries, and it broadcasts only the raw
kernel bits for that reason. The congestion report shows no overflow on any
layer and the vertical layers (M3, M5) far from full::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              325300        137633           42.31%             0 /  0 /  0
    M3              450849        180721           40.08%             0 /  0 /  0
    M4              341408         64657           18.94%             0 /  0 /  0
    M5              332858         23476            7.05%             0 /  0 /  0
    M6              208857           353            0.17%             0 /  0 /  0
    Total          1659272        406840           24.52%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 304869 um

With global-route parasitics the worst slack first read -68.6 ps, and the
repair that follows in the stage brought it to +0.5 ps in the flow's own
estimate, with 17 more hold buffers. M5 and M6 carry little, so sharing the
coefficient multiples more widely than per pair of phases is possible, and
the outline has room to shrink toward the 54% target at RTL freeze.

Not run: detailed routing, extraction and sign-off timing on this route.
