Way partition, second route: spare cells and the clock pin's load
=================================================================

The partition was routed again for release 1.1 with its 38 spare clusters
placed at the floorplan stage (specification, section Spare cells). You
rebuild it with ``make route-way views-way`` at the Makefile's eight threads.

The first routes with spares passed every check of the partition's own
sign-off but the figure record. At the top, though, the latency table then
missed flat timing by 2.2 ps at SS against its 2 ps bound. Flat timing gave
the cause once it wrote the transition at each copy's clock pin: the arms
delivered 27.1 to 27.4 ps, not the 22 ps that the table assumed. The
partition's clock pin load had risen from 7.7 to 10.9 fF in its Liberty
view, because the tree builder had put its root buffer where the branches
balance, 83 um of wire from the pin, where release 1.0 had it 53 um away::

    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M2 TAPER ( 44793 38421 ) ...

The root buffer is now moved beside the pin after the tree is built, before
the memory clocks are hung and the timing repaired::

    [INFO FLW-0936] Root buffer clkbuf_0_core_clk moved beside the clock pin, to (1.49, 1.08).

The pin's load is then 1.2 fF, and the arms deliver 13.3 to 13.7 ps at SS and
7.1 to 7.4 ps at FF, which the table now assumes (14 and 7 ps). The wire that
the pin drove now follows the root buffer, so the partition's insertion delay
rose by 25 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``emt_way-route-1d``)
     - Route 2
   * - Setup at SS, hold at FF, flow's final report
     - +47.3 ps, +12.0 ps
     - +43.2 ps, +12.0 ps
   * - Cells (own), cell area (own)
     - 15,931, 2,464.3 um2
     - 16,081, 2,477.3 um2
   * - Spare cells
     - none
     - 570 in 38 clusters, 66.5 um2 (2.7%)
   * - Utilization after global placement, routed
     - 53.5%, 55.5%
     - 54.9%, 57.2%
   * - Clock pin load (slow view)
     - 7.7 fF
     - 1.2 fF
   * - Insertion delay, skew with the memories (SS)
     - 275.9 ps, 56.0 ps
     - 300.7 ps, 58.9 ps
   * - Flop skew, SS and FF
     - 32.0 ps, 22.2 ps
     - 22.2 ps, 23.4 ps
   * - Skew with the memories, FF
     - 29.3 ps
     - 40.0 ps
   * - Memory clock advance, SS and FF
     - 32.1 to 35.5 ps, 14.0 to 15.8 ps
     - 27.5 to 45.5 ps, 20.1 to 23.4 ps
   * - Hold buffers, SLVT cells
     - 0.8%, 12.3%
     - 1.2%, 12.0%
   * - Global route overflow, DRC after detailed route
     - 0, 0
     - 0, 0

From ``make targets-way``::

    PASS insertion delay: 300.7 ps at u_hit_map.g_bank[3].bank_hits[60]$_SDFFE_PP0P_/CLK, limit 350
    PASS memory clock advance: 27.5, 31.8, 39.9, 45.5 ps at slow, window 0 to 70; 23.0, 20.9, 20.1, 23.4 ps at fast, at least 0
    spares: 570 cells, 66.5 um2, 2.7% of the 16081 own cells' 2477.3 um2
    PASS utilization: 54.9% after global placement, target 54 +- 2; 57.2% routed

The scan flush passes on all four chains (2,898 flops), and the spare flops
are on none of them. The first routes with spares, before the tie nets got
names of their own, failed the sign-off command's netlist reading, because
each tie net had the same name as its tie cell; the nets are now
``spare_cNN_high`` and ``spare_cNN_low``.

Not measured here: the partition's drop and power, which its sign-off run
gives (``emt_way-signoff-3``).
