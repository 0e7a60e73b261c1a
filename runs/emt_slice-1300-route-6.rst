Slice top at 1.3 GHz, sixth route: arm heads on their partitions' sides
======================================================================

Each arm's head now takes the slot on its partition's side of the root, so
that no arm crosses the root: ``u_way2`` the north-west slot, ``u_way3``
(whose pin lies west of the root, but nearer) the north-east one,
``u_way0`` the south-west and ``u_way1`` the south-east. The placement
density stayed at 0.50 of ``emt_slice-1300-route-5``, in the same build copy
at 4 threads.

The arms came out shorter and as well matched, and setup on the global
route rose to +46.6 ps before power recovery (+14.0 ps after it)::

    [INFO FLW-0973] Arms round 1: 221.8 220.6 221.1 220.9 ps at the slow corner, spread 1.2 ps.
    [INFO FLW-0989] Partition clock pins at 221.1 and 126.7 ps; aims 503.4 and 281.0 ps.

The M6 overflow was gone, but the final route left two M2 gcells over, at
the west side of the area and below it::

    [ERROR FLW-0990] Global route overflows in 2 gcells: M2 (167.01, 63.27), M2 (168.72, 49.59).

The worst paths after recovery::

    u_sequencer.park_hit[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1253.0 1239.0   14.0 (MET)
    u_repair.pending[10]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1243.3 1226.2   17.1 (MET)
    u_key_stage.upd_key[46]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1177.3 1158.6   18.7 (MET)

.. image:: emt_slice-1300-route-6.png
   :width: 400
   :alt: Hub around the clock root in run emt_slice-1300-route-6, with the two overflowed gcells

The two overflowed gcells are marked in orange. The band of logic is still
held between the register files' halos, the blue frames above and below,
which are 10 um wide. Those halos are soft blockages that the stock macro
placer makes from its halo setting (10 um on this platform) around every
macro of the top, partitions included. Its log says so::

    [INFO MPL-0076] Created 10 soft blockages around macros.

The hub's logic then fills 29% of its free rows instead of 14%, and the space
between the register files, above and below the band, stays nearly empty.

.. list-table:: Against the release's runs
   :header-rows: 1

   * - Figure
     - ``-route-2``
     - ``-route-3``
     - ``-route-6``
   * - Final global route overflow
     - 0
     - 1 gcell (3 edges in the first route)
     - 2 gcells, M2
   * - Global route setup before and after recovery
     - not recorded
     - +45.4 and +23.2 ps
     - +46.6 and +14.0 ps
   * - Partition clock pins at SS
     - not recorded
     - 225.5 ps
     - 221.1 ps

The run was not routed in detail.
