1.2 GHz grade laid out again: the corrected power recovery
==========================================================

The power recovery of release 1.5 took paths under its own setup floor at
every level (design review, row 106), and its correction moves every
layout. The 1.2 GHz grade was therefore laid out again at commit
``d3e130d``: the partition as run ``emt_way-route-5`` and the top as run
``emt_slice-route-12``. No other setting of the grade changed, and the root
area and the narrowed macro halo stay off. Before the recovery changed, the
top rebuilt with the root area's scripts, the final route's overflow check
and the renumbered messages gave release 1.5's DEF ``eaa51727`` again, and
the partition ``331737f8``. The development build and the release's clean
build (run ``release-1.6``) gave the same new routed DEFs: partition
``1fcadfa2``, top ``0fc9af7b``.

Partition
---------

The recovery held the cones of the 18 endpoints under its 40 ps floor
(4,397 cells), removed 14 repair buffers and undid nothing::

    [INFO FLW-0960] Before recovery: RVT 12703 cells 2078.0 um2, LVT 2158 cells 262.3 um2, SLVT 1869 cells 211.3 um2; setup 16.5 ps, hold 12.5 ps.
    [INFO FLW-0969] Held 4397 cells in the cones of 18 endpoints under the setup floor.
    [INFO FLW-0960] After hold repair: RVT 13693 cells 2174.1 um2, LVT 1296 cells 171.2 um2, SLVT 1727 cells 200.0 um2; setup 16.5 ps, hold 12.5 ps.
    [INFO FLW-0950] Final: setup slack 43.9 ps, hold slack 13.5 ps.

Release 1.5's recovery ended the same stage at +13.6 ps with 14,101 RVT
cells. The partition keeps more LVT and SLVT cells now, because the cells
of its slowest cones stay as built.

Top
---

The recovery held the cones of 31 endpoints under the floor and ended with
one endpoint, which it left as it was, 1.3 ps under its own slack::

    [INFO FLW-0960] Before recovery: RVT 20388 cells 3226.9 um2, LVT 2023 cells 178.4 um2, SLVT 1077 cells 106.5 um2; setup 30.2 ps, hold 11.3 ps.
    [INFO FLW-0960] After hold repair: RVT 19993 cells 3176.2 um2, LVT 1592 cells 146.1 um2, SLVT 895 cells 90.5 um2; setup 31.4 ps, hold 11.3 ps.
    [INFO FLW-0968] 1 endpoints untouched by the recovery end under their bound, worst: scan_out[12] 32.84 ps (bound 34.11 ps).
    [INFO FLW-0992] Global route: overflow in 0 gcells, setup slack 31.4 ps, hold slack 11.3 ps.
    [INFO FLW-0995] Final: setup slack 40.2 ps, hold slack 11.4 ps.

.. image:: emt_slice-route-12.png
   :width: 420
   :alt: Routed 1.2 GHz top of run emt_slice-route-12

.. list-table:: The 1.2 GHz grade, release 1.5 against release 1.6
   :header-rows: 1

   * - Figure
     - ``emt_way-route-4``, ``emt_slice-route-11``
     - ``emt_way-route-5``, ``emt_slice-route-12``
   * - Partition setup at SS, hold at FF (final report)
     - +48.6 ps, +12.8 ps (sign-off)
     - +43.9 ps, +13.5 ps
   * - Partition insertion, skew, flop skew at SS
     - 307.6, 61.7, 21.8 ps
     - 307.8, 62.5, 22.8 ps
   * - Partition hold cells, SLVT share
     - 0.5%, 9.3%
     - 0.4%, 10.7%
   * - Flat setup at SS, hold at FF
     - +37.5 ps, +7.1 ps
     - +40.1 ps, +11.4 ps
   * - Root to any flop or memory clock pin
     - 532.8 ps
     - 554.3 ps
   * - Skew across levels at SS, FF
     - 24.2 ps, 22.6 ps
     - 38.1 ps, 30.6 ps
   * - Top hold cells, SLVT share
     - not in this record
     - 3.3%, 4.1%

The power of both levels at sign-off is given in the record
``release-1.6``, against the goals of 30.5 and 132.2 mW. The partition's
power step alone gave 30.48 mW on this layout in the development build.
