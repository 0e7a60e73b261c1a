Slice top at 1.3 GHz, fifth route: placement density 0.50
=========================================================

This run repeats ``emt_slice-1300-route-4`` with the top's placement density
lowered from 0.55 to 0.50, to spread the band of logic that the root's area
cut. It ran at commit ``fac8698`` with the flow changes of route-4 and the
route check that reads the final route's gcell grid, in a copy of the
grade's build at 4 threads. The partition was laid out again there and gave
its DEF ``f3272a39`` again.

Setup on the global route was +40.5 ps before power recovery and +18.8 ps
after it. The M2 overflow west of the area was gone, but two M6 gcells
beside it were over capacity in the final route::

    [ERROR FLW-0990] Global route overflows in 2 gcells: M6 (167.01, 59.28), M6 (167.58, 59.28).

M6 carries the trunk's arms on their double-spaced rule. With the arm heads
in the trunk script's order, the arms to ``u_way0`` and ``u_way2``, whose
pins lie west of the root, started from heads on the east side and crossed
the area and its west side on M6, beside the arm to ``u_way3`` and the arm
to ``u_way1`` that started on the west side and crossed back.

Its ``5_1_grt.def`` was overwritten by the next run in the same folder, so
this record has no picture. Against ``-route-2`` and ``-route-3`` (no
overflow and three edges), it moved the overflow from M2 to the arms' layer.
The run was not routed in detail.
