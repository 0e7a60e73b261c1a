Top level, tenth route: power recovery on the top's cells
=========================================================

Release 1.4 lays out the slice top ``emt_slice`` again on the partition of
run ``emt_way-route-4``, with the same power recovery step on its global
route (specification, section Sizes and margins, Power recovery). The top
was built at commit ``13e2127`` by ``make signoff SIGNOFF_FLAGS=--record``
in the working tree, and its sign-off run gives SIGNOFF PASS with every
check, the levels check included.

.. image:: emt_slice-merged.png
   :width: 480
   :alt: Merged top level of run emt_slice-route-10

The picture shows the routed top of this run from its GDS, with the four
partitions merged in and the memories drawn from their outlines in brown.

What it took
------------

The first top of release 1.4 (``emt_slice-route-10a``) passed every check
but one. A scan chain ends on a port register of ``scan_out``, and the chain
order by clock gate left two chains to end and start behind the merge's
input gate, whose registers capture early on purpose::

    FAIL  clocks       15 of 16 items passed, 258 s
            fail port_skew/func/SS/core_clk: 0.042671 ns (at most 0.04165), u_merge.in_bucket[31]$_SDFF_PP0_/CLK at 0.4261, mean 0.4688; 2 of 130 port registers over

The stitch now starts and ends each core chain on the ungated flop nearest
to its first and last member, and the worst port register lies 27.7 ps from
the mean. The recovery step also holds the core reset's paths into the
partitions now, with the other paths across the boundary. On the global
route it gave::

    [INFO FLW-0962] Held for the recovery: 544 clock cells, 1979 port cells, 7668 cells of kept groups, 9571 in all.
    [INFO FLW-0963] Removed 1451 buffers of 1592 candidates named ^(rebuffer|split|load_slew|max_length|wire)[0-9]; 141 put back.
    [INFO FLW-0965] Sized 1098 cells down.
    [INFO FLW-0964] Swapped 971 cells to a higher threshold.

The top's own power stays at 10.25 mW. Its placement repair now takes lower
thresholds as the partition's does, which raised the top's SLVT share from
5.6% to 7.2%, and the recovery took back what that and the buffers cost.
The slice's gain comes from the four partitions (run ``power-3``).

Results
-------

Setup, hold, power and drop are the sign-off command's. Flat timing covers
both levels with extracted parasitics, and the project's targets check
reads it (``make targets-slice``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``emt_slice-route-9``)
     - Release 1.4 (this run)
   * - Setup at SS, hold at FF, top alone
     - +59.7 ps, +8.1 ps
     - +52.4 ps, +7.6 ps
   * - Flat setup at SS, hold at FF, functional mode
     - +38.8 ps, +11.1 ps
     - +40.4 ps, +8.5 ps
   * - Flat setup at SS, hold at FF, shift mode
     - +636.3 ps, +11.1 ps
     - +590.7 ps, +8.5 ps
   * - Cells of the top, cell area
     - 22,517, 3,398.0 um2
     - 21,675, 3,405.6 um2 (sign-off's area, spares included)
   * - Cells over the levels
     - 88,021
     - 86,303 (4 x 16,157 + 21,675)
   * - Root to any flop or memory clock pin
     - 536.7 ps
     - 543.1 ps
   * - Skew between communicating flops across levels, SS and FF
     - 43.7 ps, 36.2 ps
     - 57.6 ps, 37.2 ps
   * - Register files' gated pins ahead of their launching flops, SS and FF
     - 32.8 to 46.2 ps, 17.4 to 27.0 ps
     - 23.5 to 45.1 ps, 14.6 to 24.5 ps
   * - Hold cells of the top, SLVT cells
     - 2.7%, 5.6%
     - 3.3%, 7.2%
   * - Power on the workload, static drop
     - 132.87 mW, 1.46%
     - 132.11 mW, 1.45%

The tree was built by the same steps and settings as in release 1.3, and
the recovery left every clock cell as built. The root's insertion rose by
6.4 ps and the skew across levels by 13.9 ps at SS, both well inside their
595 ps and 100 ps, because the placement differs. The reg_clk write gate of
the command FIFO now hangs on the port net 23.5 ps ahead of its flops.

The worst setup path in flat timing runs from the merge's answer into the
sequencer's park hits, and the worst paths of the partitions follow within
2.3 ps. The worst hold paths of the flow's final report are register port
links at FF::

    u_reg_port.u_front.key0[16]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  131.2  139.6    8.5 (MET)
    u_reg_port.u_front.key1[17]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)  128.2  138.9   10.7 (MET)

What was not checked
--------------------

The layout ``emt_slice-route-10a`` was signed off once and then superseded;
its other figures are not carried forward. The release run from a clean
checkout repeats this top (run ``release-1.4``).
