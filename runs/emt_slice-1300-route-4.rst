Slice top at 1.3 GHz, fourth route: the root's area reserved
============================================================

The grade's top of release 1.5 (``emt_slice-1300-route-3``) went to detailed
routing with three global route edges a track over capacity beside the clock
root, because placement packed the hub's logic at the root before the trunk
went in. This run reserves the root's area from the floorplan on: the trunk
cells at the root take fixed slots on the site grid, and a hard placement
blockage covers their union and one gcell, 170.83 to 179.15 um by 55.32 to
66.45 um. Everything else is release 1.5's flow at commit ``fac8698`` with
the grade's settings, built in the working tree at 4 threads (floorplan to
global route in 8 minutes). The partition is release 1.5's (DEF
``f3272a39``). The arm heads kept the trunk script's order, so the arms to
``u_way0`` and ``u_way2`` left the root eastwards and crossed it.

What happened
-------------

Placement kept every cell out of the area, and the trunk check after the
tree passed::

    [INFO FLW-1022] Clock root area (170.826 55.320) to (179.148 66.450): 26 blockage pieces around 13 slots in use.
    [INFO FLW-1024] Clock root area: 13 trunk cells fixed inside it, 26 blockage pieces.

The first global route left six edges over, now at the area's west side
(166.4 to 168.7 um across, 52.4 to 60 um up)::

    M2              649027         56364            8.68%             1 /  0 /  4
    M4              656384        118851           18.11%             1 /  0 /  1
    Total          4144022        472653           11.41%             2 /  1 /  6
    [INFO GRT-9011] Tightest area (166.4, 52.4) (168.7, 54.7) um: 107% of what detailed routing can fill; 0.1% of the die is above 100%.
    [ERROR FLW-0990] Global route overflows on 6 gcell edges.

Setup on the global route was +31.9 ps before power recovery and +9.2 ps
after it. The worst paths after recovery end in the key stage's update
registers and the overflow bank's result::

    u_key_stage.upd_key[56]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1209.0 1199.8    9.2 (MET)
    u_key_stage.upd_result[16]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1210.0 1199.0   11.1 (MET)
    u_overflow_bank.data[17]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1267.8 1255.3   12.5 (MET)

.. image:: emt_slice-1300-route-4.png
   :width: 400
   :alt: Hub around the clock root in run emt_slice-1300-route-4

The picture (``scripts/root_picture.py`` on the run's ``5_1_grt.def``,
50 x 40 um around the root) shows standard cells in grey, the placement
blockages in blue, among them the macro placer's soft halos around the
register files at the top and bottom, and the trunk cells at the root in
red. The hub's logic lies in a band about 20 um high across the root,
between the register files' halos, and the area takes out the band's
middle, so that the cells it pushed out pile up at its west side, where
nine clock leaf buffers of the top's trees also landed.

.. list-table:: Against the release's runs
   :header-rows: 1

   * - Figure
     - ``-route-2``
     - ``-route-3``
     - ``-route-4``
   * - First global route overflow
     - 0
     - 3 edges beside the root
     - 6 edges west of the area
   * - Global route setup before and after recovery
     - not recorded
     - +45.4 and +23.2 ps
     - +31.9 and +9.2 ps
   * - Arm latency at SS, spread
     - not recorded
     - 225.5 ps, 0.8 ps
     - 225.4 ps, 0.7 ps

The run was not routed in detail. At this run the route check still read
the router's first table, so the overflow of the final route after repair
and recovery is not known; the check now reads the final route's gcell grid.
