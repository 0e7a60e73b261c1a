Slice top at 1.3 GHz, eighth route: the spares' clearance missed
================================================================

This top was built for release 1.6 and then superseded by
``emt_slice-1300-route-9``, because the spares check failed on it (see
the end of this record). It keeps the root's area, the arm
heads on their partitions' sides and the 2.16 um macro halo of
``emt_slice-1300-route-7``, and takes the corrected power recovery, the
narrower holes in the area's blockage and the delay line clamped to its
eight slots (commit ``d3e130d``). The grade's partition was laid out again
with the same recovery (``emt_way-1300-route-5``). The development build and
a first clean build of the release gave the same routed DEFs: top
``efdf7fa1``, partition ``dfc8bd03``.

Global route
------------

The tree check passed, with every trunk cell at the root fixed inside the
area and no other cell in it::

    [INFO FLW-1022] Clock root area (170.826 55.320) to (179.148 66.450): 26 blockage pieces around 13 slots in use.
    [INFO FLW-1024] Clock root area: 13 trunk cells fixed inside it, 26 blockage pieces.

The first global route and the final one after repair and recovery had no
overflow::

    Total          4144159        434392           10.48%             0 /  0 /  0
    [INFO FLW-0992] Global route: overflow in 0 gcells, setup slack 15.0 ps, hold slack 9.3 ps.

The recovery started at +15.3 ps, held the cones of 44 endpoints that were
under its 30 ps floor, and ended at +15.0 ps. Two endpoints whose cones it
left as they were end up to 1.4 ps under their own slack, because the nets
beside their paths were routed again::

    [INFO FLW-0969] Held 1707 cells in the cones of 44 endpoints under the setup floor.
    [INFO FLW-0968] 2 endpoints untouched by the recovery end under their bound, worst: u_key_stage.upd_key[18]$_SDFF_PP0_/D 17.63 ps (bound 18.98 ps), ...

The worst paths end in the overflow bank's result registers::

    u_overflow_bank.data[4]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1302.0 1287.0   15.0 (MET)
    u_overflow_bank.data[18]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1274.2 1258.9   15.3 (MET)
    u_overflow_bank.data[22]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1287.3 1271.3   16.0 (MET)

.. image:: emt_slice-1300-route-8.png
   :width: 400
   :alt: Hub around the clock root in run emt_slice-1300-route-8

Routed top
----------

Detailed routing ended with no violation, and the top's checks passed::

    [INFO FLW-0995] Final: setup slack 22.9 ps, hold slack 7.7 ps.
    PASS flat setup slack at slow: 12.2 ps (target >= 10 ps)
    PASS flat hold slack at fast: 8.3 ps (target >= 0 ps)
    PASS insertion delay, root to any flop or memory clock pin: 574.8 ps (target <= 595 ps)
    PASS skew between communicating flops across levels: 81.2 ps (target <= 100 ps)
    PASS hold buffers of the top: 115.1 um2, 3.5% of 3328.7 um2 (target < 10%)
    PASS SLVT cells of the top: 1337 of 22038, 6.1% (target <= 28%)

.. image:: emt_slice-1300-route.png
   :width: 480
   :alt: Routed 1.3 GHz top of run emt_slice-1300-route-8

.. list-table:: The grade's top, before and after
   :header-rows: 1

   * - Figure
     - ``-route-2``
     - ``-route-3``
     - ``-route-8``
   * - Final global route overflow
     - 0
     - 1 gcell (3 edges in the first route)
     - 0
   * - Flat setup at SS, hold at FF
     - +27.0 ps, +10.5 ps
     - +19.4 ps, +11.2 ps
     - +12.2 ps, +8.3 ps
   * - Root to any flop or memory clock pin
     - 545.4 ps
     - 566.5 ps
     - 574.8 ps
   * - Skew across levels at SS, FF
     - 29.1 ps, 27.8 ps
     - 51.5 ps, 35.3 ps
     - 81.2 ps, 32.4 ps
   * - Partition clock pins at SS
     - not recorded
     - 225.5 ps
     - 219.6 to 220.8 ps
   * - Hold buffers, SLVT cells of the top
     - 2.6%, 8.7%
     - 2.7%, 10.1%
     - 3.5%, 6.1%

What moved, and why
-------------------

- The overflow is gone, because the root's area and the narrower halo let
  the hub's logic spread (``-route-4`` to ``-route-7``).
- Flat setup fell from +19.4 to +12.2 ps, 2.2 ps above the 10 ps that the
  grade keeps. The corrected recovery holds the cones of every path under
  its floor and takes back less threshold and size on them (SLVT share
  6.1% against 10.1%), while the stock repair on the global route ended
  at +15.3 ps, against +45.4 ps for route-3 by the old estimate and about
  +37.6 ps by a fresh one.
- The skew across levels at SS rose to 81.2 ps and the insertion to
  574.8 ps. The top's registers arrive 55 ps after their aim at SS (556.7
  against 501.5 ps): the delay line of seven met its aim before the clock
  gates were hung on it (500.0 ps), and the gated trees hung on its later
  stages then slowed it, which resizing its last buffer cannot take back.
  The line's length is not searched again once the gates hang on it. Both
  figures stay inside their limits (100 and 595 ps), and hold at FF is
  met.
- The arm heads take the slots on their partitions' sides, which made the
  arms about 5 ps shorter than route-3's.

The spares check failed on this top::

    spares: FAIL: 21 trunk buffers, the nearest cluster 0.1 um from clock_arm_u_way1_middle_buffer, at least 1.0 um

With the arm head of ``u_way1`` on its partition's side, the arm's middle
buffer, which the matching moves off the straight path, landed beside a
spare cluster that the floorplan had placed clear of the straight path
alone. The next run moves a middle buffer 2 um clear of every cluster
before the arms are matched. The sign-off of this top was stopped, and it
was not released.
