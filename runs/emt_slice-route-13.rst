1.2 GHz top, thirteenth route: the mended RTL and a timed scan enable
=====================================================================

The top was laid out again for release 1.7: the mended sequencer, repair
engine, overflow bank and command FIFO, the scan enable bounded in the
layout, and the partition views of run ``emt_way-route-6``. The release
build (run ``release-1.7``) gave the routed DEF ``f115f7fd`` in place of
release 1.6's ``0fc9af7b``.

.. image:: emt_slice-route-13.png
   :width: 420
   :alt: Merged 1.2 GHz top of run emt_slice-route-13 with its four partitions

The picture is drawn from the release build's GDS with the four partitions
merged in: standard cells grey, M5 and M6 light blue and green, the memories
brown.

Scan enable
-----------

Release 1.6 timed ``scan_en`` in no mode at the top, so its tree was built
only for slew and load: about 23 levels of repair buffers and 1.3 ns from
the pin. The layout constraints now bound it by one core period from the pin
and hold every branch to 150 ps, so that the shift mode's hold, counted from
0 ps after the mean clock arrival at the port registers, is met at the latest
enable. A development build with the bound alone met it with a fast tree and
missed the shift mode's hold on ``scan_en`` by 255.7 ps at SS and 141.7 ps
at FF, on the read return's flops (sign-off's slack check),
which the 150 ps minimum mends. The targets check traces the tree::

    PASS scan_en tree: 4207 of 4207 enables reached (4166 scan flops, 37 clock gates, 4 partitions), 0 inverted, 16 levels, widest net net1797 with 19 loads (target all reached, none inverted, at most 64 loads a net)

The layout's own report reads the bounds as its worst paths, +20.3 ps of
the 833 ps bound into ``u_way3/scan_en`` and +0.7 ps of the 150 ps minimum
into ``u_way0/scan_en``; the functional paths have +35.5 ps of setup and
+9.9 ps of hold there. The recovery held the cones of 48 endpoints under its
floor, most of them the bound's::

    [INFO FLW-0960] Before recovery: RVT 19823 cells 3183.0 um2, LVT 2218 cells 190.3 um2, SLVT 1184 cells 114.8 um2; setup 12.3 ps, hold 6.1 ps.
    [INFO FLW-0969] Held 1081 cells in the cones of 48 endpoints under the setup floor.
    [INFO FLW-0960] After hold repair: RVT 19519 cells 3135.1 um2, LVT 1639 cells 144.9 um2, SLVT 969 cells 96.2 um2; setup 12.1 ps, hold 6.1 ps.
    [INFO FLW-0992] Global route: overflow in 0 gcells, setup slack 12.1 ps, hold slack 6.1 ps.

Result
------

Figures are the release build's sign-off (``signoff-slice``) and its
``make targets-slice``, against release 1.6's record.

.. list-table:: The 1.2 GHz top, release 1.6 against release 1.7
   :header-rows: 1

   * - Figure
     - ``emt_slice-route-12``
     - ``emt_slice-route-13``
   * - Setup at SS, hold at FF (top)
     - +40.2 ps, +11.4 ps (final report)
     - +34.2 ps, +4.4 ps (sign-off)
   * - Flat setup at SS, hold at SS and FF
     - +40.1 ps, hold +11.4 ps at FF
     - +21.9 ps, +21.9 and +5.1 ps
   * - Flat shift mode, setup at SS, hold at FF
     - +596.3 ps, +11.4 ps
     - +626.0 ps, +5.1 ps
   * - ``scan_en`` in the flat shift mode, setup at SS, hold at FF
     - not timed
     - +4,777.5 ps, +101.3 ps
   * - Root insertion, skew across levels at SS
     - 554.3 ps, 38.1 ps
     - 545.4 ps, 33.8 ps
   * - Power on the workload, goal 132.2 mW
     - 132.30 mW
     - 132.27 mW
   * - Top's cell area, placed cells
     - not recorded
     - 3,376.2 um2, 22,127
   * - Static drop of the top (sign-off), with the partition's (project check)
     - not recorded
     - 1.45%, 1.59% on VSS with the partition's 0.83%
   * - Hold cells, SLVT share of the top
     - 3.3%, 4.1%
     - 1.2%, 4.5%

The slice uses 132.27 mW against its goal of 132.2 mW, and the partition's
sign-off fails on its own power goal, so the top's sign-off fails on its
goals and levels checks; every other check passes. Flat hold at FF fell
from +11.4 to +5.1 ps, at the command FIFO register file's write data on
reg_clk (+11.0 ps on core_clk), and stays above the 0 ps
limit.
