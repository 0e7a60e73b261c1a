Partition latency table against the clock pin transition
========================================================

The partition's clock latency table is built with the transition that the
top's arms deliver at the partition's clock pin, 22 ps at SS and 12 ps at FF.
Chip integration drives that pin with its own tree, so this run measures how
far the table moves when the transition differs. ``make latency-sensitivity``
builds the table again with the transition from 10 ps below to 20 ps above
the assumption, in steps of 10 ps at both corners, on the routed partition
of release 1.0 (commit 9342be4, ``emt_way-route-1d``), and fits the slope of
each group's mean arrival and of each sink's own arrival. The run took 12 s
on 8 threads.

The table at 22 and 12 ps is byte-identical to the hand-off table.

::

    corner  sinks              count  side  fit ps/ps  per-sink spread
    slow    port registers       186  min       0.355  0.355 to 0.356
    slow    port registers       186  max       0.392  0.392 to 0.392
    slow    memory clock pins      4  min       0.356  0.356 to 0.356
    slow    memory clock pins      4  max       0.393  0.393 to 0.393
    fast    port registers       186  min       0.270  0.269 to 0.271
    fast    port registers       186  max       0.297  0.297 to 0.298
    fast    memory clock pins      4  min       0.267  0.267 to 0.267
    fast    memory clock pins      4  max       0.294  0.294 to 0.294

Every sink moves with the clock pin's edge by the same amount to within
0.003 ps per ps, so the spread of the flops and the advance of the memory
clocks stay as the table gives them. The slope between neighbouring steps
lies within 0.04 ps per ps of the fit. About 5 ps of transition at SS, or
7 ps at FF, moves the table by the 2 ps that it is held to against flat
timing. The integration notes give these figures, rounded, in section
Clocks and the clock latency table.

Not measured: transitions outside the range swept, and the top's own
registers, whose latency the top's tree sets and not the partition's pin.
