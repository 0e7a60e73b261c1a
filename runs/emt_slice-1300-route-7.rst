Slice top at 1.3 GHz, seventh route: the macro halo narrowed
============================================================

This run keeps the root's area and the arm heads of
``emt_slice-1300-route-6`` and narrows the macro placer's halo at the top
from the platform's 10 um to the rows' 2.16 um (``SLICE_MACRO_HALO``, a
setting of the grade), with the placement density back at 0.55. The
partition is release 1.5's (DEF ``f3272a39``, laid out again in this build
copy with the same digest). It ran at commit ``fac8698`` with the flow
changes since, at 4 threads, to the routed top, the top's checks and a
partial sign-off. The power recovery was still release 1.5's.

The macro placer now reports the narrower halos, and the hub's logic fills
15% of its free rows::

    [WARNING MPL-0106] Wires would crowd the die, so cells keep off the fixed macros by their halos, up to 2.2 um, and fill 15.0 % of the free rows instead of 14.0 %. ...

The logic spreads into the space between the register files, and both the
first and the final global route have no overflow::

    Total          4143887        437259           10.55%             0 /  0 /  0
    [INFO FLW-0992] Global route: overflow in 0 gcells, setup slack 23.3 ps, hold slack 12.6 ps.

The worst paths after recovery end in the merge, the key stage and the park
map::

    u_merge.ans_mask[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1213.1 1189.8   23.3 (MET)
    u_key_stage.upd_key[20]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1193.4 1168.6   24.8 (MET)
    u_park_queue.park_map[127]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1239.4 1213.9   25.5 (MET)

.. image:: emt_slice-1300-route-7.png
   :width: 400
   :alt: Hub around the clock root in run emt_slice-1300-route-7

Detailed routing ended with no violation, and the top's checks passed::

    [INFO FLW-0995] Final: setup slack 35.0 ps, hold slack 11.0 ps.
    PASS flat setup slack at slow: 16.3 ps (target >= 10 ps)
    PASS flat hold slack at fast: 11.0 ps (target >= 0 ps)
    PASS insertion delay, root to any flop or memory clock pin: 557.4 ps (target <= 595 ps)
    PASS skew between communicating flops across levels: 50.0 ps (target <= 100 ps)
    PASS hold buffers of the top: 54.5 um2, 1.6% of 3312.7 um2 (target < 10%)
    PASS SLVT cells of the top: 2466 of 21564, 11.4% (target <= 28%)

The sign-off command ran its layout and timing checks on this top (without
DRC, LVS, the bench and the faults), and all passed, with setup +39.0 ps,
hold +10.1 ps and 11.30 mW for the top's own cells. Its levels check failed
because the partition's report came from another build folder, and its
goals check because the bench was not run.

.. list-table:: Against the release's runs
   :header-rows: 1

   * - Figure
     - ``-route-2``
     - ``-route-3``
     - ``-route-7``
   * - Final global route overflow
     - 0
     - 1 gcell
     - 0
   * - Flat setup at SS, hold at FF
     - +27.0 ps, +10.5 ps
     - +19.4 ps, +11.2 ps
     - +16.3 ps, +11.0 ps
   * - Root to any flop or memory clock pin
     - 545.4 ps
     - 566.5 ps
     - 557.4 ps
   * - Skew across levels at SS, FF
     - 29.1 ps, 27.8 ps
     - 51.5 ps, 35.3 ps
     - 50.0 ps, 14.0 ps
   * - Partition clock pins at SS, spread
     - not recorded
     - 225.5 ps, 0.8 ps
     - 219.6 ps, 1.2 ps
   * - Hold buffers, SLVT cells of the top
     - 2.6%, 8.7%
     - 2.7%, 10.1%
     - 1.6%, 11.4%

The arms are about 6 ps shorter, which takes 9 ps off the insertion against
route-3. The skew across levels at SS stays at about 50 ps, because the
delay line ends 25 ps after its aim at SS: its last buffer is sized again
once the gated trees hang on the line, and a BUFx16f then gives the least
error summed over both corners (527.0 ps against an aim of 502.0 ps at SS,
283.8 against 280.0 ps at FF). Flat setup fell 3.1 ps from route-3 on the
paths into the merge, still 6.3 ps above the 10 ps that the grade keeps.
The next run takes the corrected power recovery (``emt_slice-1300-route-8``).
