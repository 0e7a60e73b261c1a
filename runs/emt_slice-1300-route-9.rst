Slice top at 1.3 GHz, ninth route: the release 1.6 top
======================================================

This is the grade's top of release 1.6. It is the top of
``emt_slice-1300-route-8`` with each arm's middle buffer moved 2 um clear of
the spare clusters before the arms are matched (commit ``2810cd5``), and
with the root's area opened to decap and fill before detailed routing
(commit ``8c16fd6``). The partition is that of ``emt_way-1300-route-5`` (DEF
``dfc8bd03``). The first build at ``2810cd5`` (routed DEF ``2215ab40``)
failed LVS: fill stays out of a hard placement blockage, so the wells of
the 13 trunk cells in the area reached no tap. With the area opened, the
development build gave the routed DEF ``7b16ded7``, which passes LVS,
placement and routing, and the release's clean build (run
``release-1.6``) gave the same. The global route and the figures below
come from the build at ``2810cd5``; the fix changed only the detailed
route and fill, and flat timing on ``7b16ded7`` gave the same setup and
hold (run ``cross-boundary-1300-2``).

The tree check passed, and the global route had no overflow in its first
or its final route. The recovery held the cones of five endpoints under its
30 ps floor and ended at +28.1 ps::

    [INFO FLW-1024] Clock root area: 13 trunk cells fixed inside it, 26 blockage pieces.
    Total          4144154        434506           10.48%             0 /  0 /  0
    [INFO FLW-0960] Before recovery: RVT 19221 cells 3084.3 um2, LVT 2439 cells 239.4 um2, SLVT 2131 cells 201.9 um2; setup 28.0 ps, hold 10.4 ps.
    [INFO FLW-0960] After hold repair: RVT 19277 cells 3087.2 um2, LVT 1657 cells 161.7 um2, SLVT 1559 cells 150.6 um2; setup 28.1 ps, hold 9.9 ps.
    [INFO FLW-0992] Global route: overflow in 0 gcells, setup slack 28.1 ps, hold slack 9.9 ps.

The worst paths on the global route::

    u_way2/scan_in[1] (emt_way)          1006.8  978.7   28.1 (MET)
    u_overflow_bank.data[21]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1285.0 1256.8   28.2 (MET)
    u_overflow_bank.data[30]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1277.6 1248.0   29.6 (MET)

.. image:: emt_slice-1300-route-9.png
   :width: 400
   :alt: Hub around the clock root in run emt_slice-1300-route-9

The routed top and its checks::

    [INFO FLW-0995] Final: setup slack 31.1 ps, hold slack 10.6 ps.
    PASS flat setup slack at slow: 22.6 ps (target >= 10 ps)
    PASS flat hold slack at fast: 11.0 ps (target >= 0 ps)
    PASS insertion delay, root to any flop or memory clock pin: 564.0 ps (target <= 595 ps)
    PASS skew between communicating flops across levels: 72.7 ps (target <= 100 ps)
    PASS hold buffers of the top: 119.0 um2, 3.6% of 3305.1 um2 (target < 10%)
    PASS SLVT cells of the top: 1559 of 21683, 7.2% (target <= 28%)
    spares: ok: 21 trunk buffers, the nearest cluster 2.1 um from clock_arm_u_way2_middle_buffer, at least 1.0 um

.. image:: emt_slice-1300-route.png
   :width: 480
   :alt: Routed 1.3 GHz top of run emt_slice-1300-route-9

.. list-table:: The grade's top, before and after
   :header-rows: 1

   * - Figure
     - ``-route-2``
     - ``-route-3`` (release 1.5)
     - ``-route-9`` (release 1.6)
   * - Final global route overflow
     - 0
     - 1 gcell (3 edges in the first route)
     - 0
   * - Flat setup at SS, hold at FF
     - +27.0 ps, +10.5 ps
     - +19.4 ps, +11.2 ps
     - +22.6 ps, +11.0 ps
   * - Flat hold at SS
     - not recorded
     - not recorded
     - +30.0 ps
   * - Root to any flop or memory clock pin
     - 545.4 ps
     - 566.5 ps
     - 564.0 ps
   * - Skew across levels at SS, FF
     - 29.1 ps, 27.8 ps
     - 51.5 ps, 35.3 ps
     - 72.7 ps, 28.2 ps
   * - Partition clock pins at SS, spread
     - not recorded
     - 225.5 ps, 0.8 ps
     - 221.4 ps, 3.3 ps
   * - Hold buffers, SLVT cells of the top
     - 2.6%, 8.7%
     - 2.7%, 10.1%
     - 3.6%, 7.2%

What moved against route-3, and why:

- The global route has no overflow and no allowance. The root's area and
  the narrower macro halo let the hub's logic spread, and the arms leave
  the root on their partitions' sides (``-route-4`` to ``-route-7``).
- Flat setup rose from +19.4 to +22.6 ps, and the recovery no longer takes
  paths under its floor.
- The insertion fell by 2.5 ps, 31 ps under the 595 ps limit but 18.6 ps
  above route-2's, and the skew across levels at SS rose from 51.5 to
  72.7 ps. The top's registers arrive 47 ps after their aim at SS (549.3
  against 502.4 ps). The delay line of seven met its aim before the clock
  gates were hung on it (505.8 ps), and the gated trees hung on its later
  stages then slowed it, which resizing its last buffer cannot take back,
  since the line's length is not searched again once the gates hang on it.
  This is listed as open in the release record.
- The register port's inputs meet hold at both corners in flat timing
  (+30.0 ps at SS, +11.0 ps at FF over all paths).

Sign-off figures of this top are in the record ``release-1.6``.
