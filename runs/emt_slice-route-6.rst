Slice top, sixth route: spare cells, chains by clock gate and the grid halo
==========================================================================

The top was routed again for release 1.1 on the partition of
``emt_way-route-2``, with its spare clusters in the hub and three fixes that
the first routes with spares called for. You rebuild it with
``make finish-slice`` at the Makefile's four threads.

Spare clusters
--------------

The first placement of the hub's grid dropped every grid point within 5 um
of a straight line from the clock root to a partition's clock pin. That left
holes of up to 24 um along the four arms. The points now move sideways out
of the corridor, and the hub holds 54 clusters in place of 43::

    [INFO FLW-0993] Placed 54 spare clusters, 810 cells, 94.5 um2, 6.48 um wide.

The trunk's nearest buffer to a cluster is 2.3 um away, and no cell of the
hub lies more than 16.9 um from a cluster (run ``spares-1``).

Scan inputs
-----------

With the clusters in the hub, the first flop of chain 20 fell close to its
scan input. No port buffer had ever been placed on chains 16 to 20, whose
inputs reach no logic in the RTL, and repair had put one on the long wires
of release 1.0 only by chance. The sign-off command's electrical check then
failed::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[20]

The stitcher now buffers each of these inputs::

    [INFO FLW-0964] Buffered scan_in[20], which had no port buffer.

Chains by clock gate
--------------------

The top's hold repair took 6.8% of its cell area in release 1.0. The run
record ``hold-bank-1`` finds the cause on the scan links between the
overflow bank's entries. The core chains now take one clock gate's flops
after another (23 groups), and the top's hold cells fall from 3,241 to 693.

Grid beside the command FIFO
----------------------------

The grid generator warned of one VSS rail under the command FIFO without a
via up over two strap pitches::

    [WARNING PDN-0257] Rails beside macro u_reg_port.u_cmd_fifo.u_ram.u_ram_high have no via up over two pitches of the straps: VSS (162.3600, 8.6310) - (189.2400, 8.6490) on M2 (1 in all).

The FIFO's lower edge lies on a row boundary, so the memory grid's halo,
equal to the rows' halo, ended on that rail and cut the hub's M5 straps
there. The memory grid's halo now ends a row short in y. Four VSS straps
reach the rail, four via stacks join it, and the warning is gone. The rows
and the register files' own straps are unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``emt_slice-route-5``)
     - Route 6
   * - Top alone, setup at SS and hold at FF
     - +63.5 ps, +9.0 ps
     - +35.6 ps, +8.6 ps
   * - Flat, functional mode, setup at SS and hold at FF
     - +47.3 ps, +9.0 ps
     - +35.6 ps, +8.6 ps
   * - Flat, shift mode
     - +638.8 ps, +9.0 ps
     - +643.2 ps, +8.6 ps
   * - Root to any flop or memory clock pin, SS
     - 477.0 ps
     - 528.9 ps
   * - Partition clock pins, SS and FF
     - within 5.5 and 3.8 ps
     - within 0.5 and 0.6 ps
   * - Skew across levels, SS and FF
     - 21.9 ps, 19.1 ps
     - 29.6 ps, 24.4 ps
   * - Latency table against flat timing
     - within 0.8 ps
     - within 0.4 ps
   * - Hold buffers of the top
     - 6.8%
     - 1.6% (54.4 um2)
   * - SLVT cells of the top
     - 6.3%
     - 4.1%
   * - Cells, top and all levels
     - 24,178 and 87,902
     - 22,247 and 86,571
   * - Spare cells of the top
     - none
     - 810 in 54 clusters, 94.5 um2 (2.8%)
   * - Own drop check, VDD and VSS
     - 0.65%, 0.78%
     - 0.66%, 0.78%
   * - Global route overflow, DRC after detailed route
     - 0, 0
     - 0, 0

The top's worst setup path is now ``u_merge.ans_bucket`` into the
sequencer's park hit, through three repeaters between the merge and the
sequencer, at +35.6 ps in the top alone and in flat timing. The top's
insertion delay grew with the partition's, whose root buffer moved to its
pin (``emt_way-route-2``), because the top's branch is aimed at the
partitions' port registers.

Every project check passed on this layout in ``make signoff``: targets of
both levels, spares, scan flush of 21 chains, the latency table, gate-level
bench runs, the top's drop and the reset check.
