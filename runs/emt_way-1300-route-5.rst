Way partition at 1.3 GHz, fifth route: the corrected power recovery
===================================================================

The grade's partition was laid out again at commit ``d3e130d`` with the
corrected power recovery (design review, row 106) and no other change. The
development build and the release's clean build (run ``release-1.6``) gave
the same routed DEF, ``dfc8bd03``, in place of release 1.5's ``f3272a39``.

The recovery held the cones of the 12 endpoints under its 30 ps floor
(3,767 cells), removed 21 repair buffers and undid nothing::

    [INFO FLW-0960] Before recovery: RVT 12683 cells 2098.3 um2, LVT 1921 cells 213.2 um2, SLVT 2591 cells 308.7 um2; setup 13.2 ps, hold 12.4 ps.
    [INFO FLW-0969] Held 3767 cells in the cones of 12 endpoints under the setup floor.
    [INFO FLW-0960] After hold repair: RVT 13849 cells 2201.5 um2, LVT 1065 cells 134.3 um2, SLVT 2260 cells 271.6 um2; setup 12.9 ps, hold 12.4 ps.
    [INFO FLW-0950] Final: setup slack 30.7 ps, hold slack 12.5 ps.

Release 1.5's recovery ended the same stage at +9.0 ps, with 2.4 ps lost
from the hold repair and the final route alone.

.. list-table:: The grade's partition, release 1.5 against release 1.6
   :header-rows: 1

   * - Figure
     - ``emt_way-1300-route-4``
     - ``emt_way-1300-route-5``
   * - Final setup at SS, hold at FF
     - +32.0 ps, +12.7 ps (sign-off)
     - +30.7 ps, +12.5 ps
   * - Insertion, skew and flop skew at SS
     - 316.4, 35.5 ps, not recorded
     - 315.4, 35.3, 24.4 ps
   * - Memory clock lead at SS, at FF
     - 14.4 to 23.9 ps, 2.5 to 9.3 ps
     - 13.9 to 23.7 ps, 2.2 to 9.2 ps
   * - Hold cells, SLVT share
     - 0.6%, 12.4%
     - 0.5%, 13.6%

Sign-off figures are in the record ``release-1.6``.
