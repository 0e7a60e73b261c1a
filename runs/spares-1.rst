Spare cells of both levels
==========================

This run counts the spare clusters of the routed partition
(``emt_way-route-2``) and top (``emt_slice-route-6``) and measures their
reach, with ``make spares-way spares-slice``. The check finds the clusters
by their name prefix, sums their cells against the level's own cells, and
takes for every cell of the level the Manhattan distance from its centre to
the nearest cluster's outline. At the top it judges only the hub between the
channels and lists the cells outside it, mostly repeaters on the lookup and
result wires, and it keeps the clock trunk's buffers clear of the clusters.

::

    spares: 38 clusters, 570 cells, 66.5 um2, 2.68% of 16081 own cells' 2477.3 um2
    spares: ok: farthest cell _20691_ lies 8.6 um from its nearest cluster, limit 20.0 um
    spares: 54 clusters, 810 cells, 94.5 um2, 2.80% of 22247 own cells' 3372.0 um2
    spares: hub from x 122.04 to 227.90 um, below y 116.11 um; 1356 cells in the channels and margin are not judged: 508 BUFx2, 412 BUFx3, 192 BUFx5, 75 AND2x2, 37 BUFx4f, 31 SDFHx1
    spares: ok: farthest cell load_slew5953 lies 16.9 um from its nearest cluster, limit 20.0 um
    spares: ok: 20 trunk buffers, the nearest cluster 2.3 um from clock_arm_u_way0_middle_buffer, at least 1.0 um

The farthest cell from a cluster, by unit of the top:

.. list-table::
   :header-rows: 1

   * - Unit
     - Distance (um)
   * - register port (``u_reg_port``)
     - 13.0
   * - repair engine (``u_repair``)
     - 9.1
   * - update sequencer (``u_sequencer``)
     - 12.4
   * - overflow bank (``u_overflow_bank``)
     - 16.5
   * - merge (``u_merge``)
     - 11.6
   * - key stage (``u_key_stage``)
     - 15.9
   * - core registers, park queue, sweeper, table initialization
     - 9.8, 10.3, 10.3, 4.3
   * - top-level repeaters and buffers in the hub
     - 16.9

.. image:: emt_slice-spares.png
   :width: 480
   :alt: Spare clusters in the hub of route 6

.. image:: emt_way-spares.png
   :width: 360
   :alt: Spare clusters of the partition, route 2

The pictures (``make spare-pictures``) draw the clusters in red over the
placed cells in grey, the memories in brown and the partitions in blue. In
the partition the clusters stand in the three logic columns and in two rows
of the strip under the memories. In the hub they stand on the grid, some
moved off the lines from the root to the partition pins, and they also sit
in parts of the hub where little logic was placed.

Both checks fail as they must on a copy of the DEF that keeps one cluster
(``make spares-way-case`` and ``make spares-slice-case``, with the farthest
cell 166.8 and 174.6 um from it). The spare flops are plain flops and no
scan chain holds one. Their clock pins are tied low, and the clock latency
table passes them by.

Not measured: the delay of an actual fix through a spare, which the trial
changes give (``eco-trial-1``).
