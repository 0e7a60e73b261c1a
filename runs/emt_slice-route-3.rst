Slice top, third route: the power grid for square C
===================================================

The project's own check of the top's static drop (``make ir-slice``) gave the
top its first drop figure on run ``emt_slice-route-2a``, and it was over the
top's 2% share::

    top ir: VDD worst drop 13.39 mV (1.91%) at u_way1
    top ir: VSS worst drop 19.97 mV (2.85%) at u_way1, 3.34% with the partition's 0.49%

The same check first found the feed points of the sign-off configuration on
the wrong rails: the VDD list lay on the VSS straps and the other way round.
The solver had quietly moved each point 25 um to its own net. The lists were
swapped, and the check now fails on a point that is on no strap of its rail.
You rebuild this run with ``make finish-slice latency-check targets-slice
ir-slice``.

Cause
-----

Square C, where ``u_way1`` sits, is the lower right arm of the L. The bump
row above its last one falls in the notch, so C's upper part lies 41 um above
the nearest bumps and takes its current up through the vertical layers. A
solve of the grid with 1 A into the worst node split the drop by layer:

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop (mV)
     - M7
     - M9
     - M8
     - Partition pins
   * - VSS
     - 19.97
     - 7.4
     - 6.6
     - 3.7
     - 1.3
   * - VDD
     - 13.39
     - 3.5
     - 5.7
     - 2.8
     - 0.9

M9 ran at 1.6 um every 50 um a rail (about 11 ohm a square over its pitch)
and M7 at 0.544 um every 10.8 um (about 8), against 2.1 for M8. VSS has two
bump columns over C against three for VDD, and no strap east of 312.5 um.

Fix
---

M8 now runs at 2 um every 6.25 um a rail, with VSS's rows on the bump rows,
and M9 at the kit's widest 2 um strap three times in each 50 um bump pitch,
so that every bump still lands on a strap. M7 stays at its widest, because it
also carries signals. Either layer alone did not reach 2% (M8 alone 2.08%,
M9 alone 1.96% on VSS). A 10 um M9 pitch ended a VSS strap 15 nm from the
notch, which broke spacing. The new shapes were checked against the kit's
width, spacing and cut rules of M7 to M9 before the run.

The first route on the new grid (3a) stopped at global routing on one M6
gcell edge (8 tracks on 7) at (166.4, 13.7) um, where the clock port's net,
on the trunk's double spacing, crosses the register port's pin field. The
port's net went back to the default rule, and run 3b routed clean.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 2c
     - Route 3b
   * - Top setup and hold, top alone (ps)
     - 51.3, 11.3
     - 41.9, 8.1
   * - Flat setup SS, hold SS and FF, functional (ps)
     - 47.3, 29.5, 11.3
     - 37.4, 25.1, 7.9
   * - Flat setup SS, hold FF, shift (ps)
     - 638.5, 11.3
     - 623.1, 7.9
   * - Root to any flop or memory clock pin (ps, SS)
     - 471.4
     - 474.9
   * - Skew across levels (ps, SS and FF)
     - 26.6, 21.0
     - 29.3, 13.4
   * - Partition clock pins within (ps, SS and FF)
     - 4.7, 3.3
     - 5.3, 3.6
   * - Latency table against flat timing, worst (ps)
     - 0.8
     - 0.8
   * - Hold buffers of the top
     - 7.3%
     - 7.5%
   * - Top cells, all levels
     - 24,236, 87,960
     - 24,417, 88,141
   * - Top power at TT on the workload (mW)
     - 136.1 (on route 2a)
     - 136.2
   * - Static drop of the top, VDD and VSS (project check)
     - 1.91%, 2.85% (on route 2a)
     - 1.07% (7.50 mV), 1.32% (9.27 mV)
   * - With the partition's 0.49%
     - 2.40%, 3.34% (on route 2a)
     - 1.56%, 1.81%
   * - Global route overflow, router markers
     - 0, 0
     - 0, 0

The drop figures are the project's check: the workload's activity over
4,096 steady core cycles of the gate-level simulation of the routed top, each
partition at its signed-off 31.3 mW and each register file at 1 mW, 2 um feed
points at the bumps, and no package. The worst drop of both rails is still in
``u_way1``. The drop before the change was taken on route 2a, which has the
old grid, and the same figures came back when that grid was rebuilt from
the script in a scratch copy.

What was not checked
--------------------

The check's figures rest on the memories' typical-only views and on assumed
bump positions. Current density is not judged, since the kit gives no
limits. The sign-off command's own drop figure for the top comes from its
whole run, ``emt_slice-signoff-2``.
