Top, ninth route: release 1.3's base
====================================

The top was laid out again for release 1.3 on the partition of run
``emt_way-route-3``, from the new RTL with the register files' clock gates,
the merge's and the repair engine's gates and the queue-drained bit. This is
the layout of the release run ``release-1.3``, built from a clean checkout of
commit ``f7b5cc4`` by ``make signoff``. An earlier build of the same inputs
(``emt_slice-route-7``) gave the same routed DEF and the same flat timing.

.. image:: emt_slice-route.png
   :width: 640
   :alt: Routed top of run emt_slice-route-9

The picture shows the routed top of this run: the four partitions in their
corners, the hub with the top's logic and its four register files between
them, and the lookup and result pins on the west edge.

What changed in the flow
------------------------

Each register file clock pin now sits behind a clock gate of its own port.
The gates are found before the tree is built, take no part in it, and are
hung on the trees afterwards at their pins' aim less the delay from the
gate's clock pin to its pins, measured where the tree left the gate. The
command FIFO's write gate takes ``reg_clk``'s port net, since its aim lies
ahead of the register tree: hung on the tree's first net it put the write
clock pins 10 ps after their launching flops (``emt_slice-route-7a``)::

    u_park_queue.u_ram.u_ram_high/rclk through u_park_queue.u_ram.u_read_gate.u_icg on clock_gate_43179 through BUFx12_ASAP7_75t_R: 45.9 and 26.6 ps ahead of its 96 launching flops.
    u_reg_port.u_cmd_fifo.u_ram.u_ram_high/wclk through u_reg_port.u_cmd_fifo.u_ram.u_write_gate.u_icg on reg_clk through none: 32.8 and 20.4 ps ahead of its 127 launching flops.

The new gated trees meet the delay line below the root buffer, where two M4
edges ran a track over at global routing (``emt_slice-route-7a``). M4 is now
derated by 0.15 over the top and 0.05 in a window around the delay line,
and the route had no overflow.

Results
-------

Flat timing covers both levels with extracted parasitics; the project's
targets check reads it (``make targets-slice``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``emt_slice-route-6``)
     - Release 1.3 (this run)
   * - Flat setup at SS, hold at FF, functional mode
     - +35.6 ps, +8.6 ps
     - +38.8 ps, +11.1 ps
   * - Flat setup at SS, hold at FF, shift mode
     - +643.2 ps, +8.6 ps
     - +636.3 ps, +11.1 ps
   * - Cells of the top, cell area
     - 22,247, 3,466.5 um2
     - 22,517, 3,398.0 um2
   * - Cells over the levels
     - 86,571
     - 88,021 (4 x 16,376 + 22,517)
   * - Root to any flop or memory clock pin
     - 528.9 ps
     - 536.7 ps
   * - Skew between communicating flops across levels
     - 29.6 ps SS, 24.4 ps FF
     - 43.7 ps SS, 36.2 ps FF
   * - Hold cells of the top, SLVT cells
     - 1.6%, 4.1%
     - 2.7%, 5.6%
   * - Power on the workload
     - 156.7 mW
     - 132.9 mW

The worst setup path of the flow's final report leaves the top at a scan
output, and the worst in the core cycle runs into the sequencer's park map
hits and the bank's result. The worst hold paths are scan links::

    scan_out[8] (output)                  926.6  881.4   45.2 (MET)
    u_sequencer.park_hit[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1292.1 1240.2   51.9 (MET)
    u_park_queue.mark[6]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)  265.1  276.2   11.1 (MET)

The register files' inputs keep at least 89.6 ps of setup at SS, on the
command FIFO's read enable, and 31.8 ps of hold at FF, on its write enable,
in flat timing of this run (``make flat-timing`` with the files' input pins
listed in ``FLAT_PATHS``). The skew across levels rose because the
merge's input registers now sit behind one gate for all four copies, which
captures 23 to 29 ps ahead of the copies' output registers; every path
across the boundary keeps at least 31.7 ps of hold at FF (run
``cross-boundary-2``).

What was not checked
--------------------

A third build of the same commit in the working tree
(``emt_slice-route-8``) placed the top while a concurrent build rewrote the
partition's fast timing view, and came out different; it is not released.
The latency table's change per ps of transition at the partition's clock
pin was not measured again.
