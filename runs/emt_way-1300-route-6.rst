Way partition at 1.3 GHz, sixth route: the mended sweep, placed by wire length
==============================================================================

The grade's partition was laid out again for release 1.7's one-line change
of the sweep (run ``emt_way-route-6`` gives the cause and the trials). The
release build (run ``release-1.7``) gave the routed DEF ``6778da8f`` in place
of release 1.6's ``dfc8bd03``.

.. image:: emt_way-1300-route-6.png
   :width: 420
   :alt: Routed 1.3 GHz partition of run emt_way-1300-route-6

The first layout of the mended RTL stopped at global routing on one track of
overflow in eight gcells at the upper end of the west pin column (y 43.9 to
45.0 um), as the 1.2 GHz grade did in three, and routes clean with M3 and M5
derated by 0.05. With timing-driven placement the grade's partition then
took 166.2k um of half-perimeter wire after global placement and gave
+16.4 ps of setup at sign-off and 33.714 mW, and its insertion delay read
375.9 ps against the 350 ps limit. Placed by wire length, as the release
is, it takes 109.2k um.

.. list-table:: The grade's partition, release 1.6 against release 1.7
   :header-rows: 1

   * - Figure
     - ``emt_way-1300-route-5``
     - ``emt_way-1300-route-6``
   * - Setup at SS, hold at FF (sign-off)
     - +34.9 ps, +12.5 ps
     - +21.6 ps, +14.5 ps
   * - Power on the workload
     - 33.08 mW
     - 32.94 mW
   * - Cell area, routed wire
     - 2,607.3 um2, 159.8k um
     - 2,645.5 um2, 142.4k um
   * - Insertion, skew at SS and FF
     - 315.4, 35.3 and 19.6 ps
     - 290.5, 46.9 and 29.0 ps
   * - Flop skew at SS and FF
     - 24.4 ps at SS
     - 36.7 and 28.9 ps
   * - Memory clock lead at SS
     - 13.9 to 23.7 ps
     - 0.3 to 26.9 ps
   * - Hold cells, SLVT share
     - 0.5%, 13.6%
     - 1.1%, 16.4%

The partition meets every limit of the sign-off command and every target
but one: its flops spread over 36.7 ps at SS, against the plan's 35 ps
budget among flops (specification, section Clock, the partition's skew
row), while the skew with the memories is 46.9 ps against the 80 ps limit.
The latest flops are the hit map's bank 4, behind its clock gate, and the
earliest the key registers of E2 to E4. ``make targets-way`` fails on it,
and the tree was not built again.
