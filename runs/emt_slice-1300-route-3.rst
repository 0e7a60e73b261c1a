Slice top at 1.3 GHz, third route: the release's top
====================================================

The register port's read clear moved from the sixteenth to the eighteenth
``core_clk`` edge of a core reset (commit ``1f36911``), which adds two flops
to the top and none to the partition, so both grades' tops were laid out
again. The partitions kept their routed DEFs (``331737f8`` at 1.2 GHz,
``f3272a39`` at 1.3 GHz). Three builds of the 1.3 GHz top decided the
release. Each ran in a clean clone of its commit with
``make -j4 signoff SIGNOFF_FLAGS=--record``.

Overflow beside the clock root (3a)
-----------------------------------

At commit ``1f36911`` the grade's top stopped at its route check. Setup on
the global route was +45.4 ps before power recovery and +23.2 ps after it,
with +10.1 ps of hold, but three gcell edges were a track over their
derated capacity, all beside the clock root at the hub's centre. The first
global route already left them, and the incremental passes after repair and
recovery did not clear them::

    M2              648973         55982            8.63%             1 /  0 /  2
    M4              656384        119410           18.19%             1 /  0 /  1
    Total          4143968        474485           11.45%             2 /  0 /  3
    [ERROR FLW-0990] Global route overflows on 3 gcell edges.

The same flow had routed the top of ``emt_slice-1300-route-2`` with no
overflow, so two more flops and the placement they moved were enough to
tip the spot. Lower derating of M2 and M4 over the whole top, tried on a
copy of this database at its global route stage, left one or two edges
over, and derating a region around the root made the route far worse.

Keep-out at the root (3b)
-------------------------

At commit ``0157daf`` the grade's placement kept a 20 x 16 um area below
the root at half density. The global route then had no overflow (+15.1 ps
setup, +11.4 ps hold), but the trunk's root buffer and delay line, which
the tree step puts at the hub's centre after placement, came out elsewhere,
and flat timing and the top's checks failed::

    FAIL flat hold slack at slow: -54.0 ps (target >= 0 ps)
    FAIL flat hold slack at fast: -34.4 ps (target >= 0 ps)
    FAIL insertion delay, root to any flop or memory clock pin: 599.5 ps (target <= 595 ps)
    spares: FAIL: 21 trunk buffers, the nearest cluster 0.1 um from clock_delay_buffer_3, at least 1.0 um

The hold misses are the register port's staging registers (``key0`` to
``key2``) against their inputs, whose ``reg_clk`` tree now arrives about
54 ps after the port's mean. The keep-out was taken out again.

What the release takes
----------------------

At commit ``27c31ba`` the grade's top goes to detailed routing with up to
three global route edges a track over their derated capacity
(``ROUTE_OVERFLOW_LIMIT`` in the grade's settings); the 1.2 GHz grade keeps
a limit of none. The routing that results is judged by the sign-off's
routing and DRC checks.

.. image:: emt_slice-1300-route.png
   :width: 480
   :alt: Routed 1.3 GHz top of run emt_slice-1300-route-3

The release's top (routed DEF ``0fc747f3``, run ``release-1.5``) went to
detailed routing with the three edges, and the sign-off's routing and DRC
checks passed on it. Its global route ended at +23.2 ps of setup with the three edges,
and the routed top gave these figures::

    [INFO FLW-0995] Final: setup slack 19.4 ps, hold slack 9.5 ps.
    PASS flat setup slack at slow: 19.4 ps (target >= 10 ps)
    PASS flat hold slack at fast: 11.2 ps (target >= 0 ps)
    PASS insertion delay, root to any flop or memory clock pin: 566.5 ps (target <= 595 ps)
    SIGNOFF PASS emt_slice-1300: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: The 1.3 GHz grade's top, before and after
   :header-rows: 1

   * - Figure
     - ``emt_slice-1300-route-2``
     - ``emt_slice-1300-route-3``
   * - Sign-off setup at SS, hold at FF
     - +38.6 ps, +9.1 ps
     - +34.4 ps, +8.2 ps
   * - Flat setup at SS, hold at FF
     - +27.0 ps, +10.5 ps
     - +19.4 ps, +11.2 ps
   * - Flat shift mode, setup and hold
     - +535.0 ps, +10.5 ps
     - +535.5 ps, +11.2 ps
   * - Root to any flop or memory clock pin
     - 545.4 ps
     - 566.5 ps
   * - Skew across levels at SS, FF
     - 29.1 ps, 27.8 ps
     - 51.5 ps, 35.3 ps
   * - Hold buffers, SLVT cells of the top
     - 2.6%, 8.7%
     - 2.7%, 10.1%
   * - Power on the workload, static drop
     - 143.56 mW, 1.58%
     - 143.66 mW, 1.58%
   * - Cell area
     - 3,460.1 um2
     - 3,475.3 um2
   * - Cells over both levels
     - 88,310
     - 88,521

Flat setup fell from +27.0 to +19.4 ps with the new placement, still 9.4 ps
above the 10 ps that the grade keeps. The cross-boundary and bank hold
records were made again on this top (``cross-boundary-1300``,
``hold-bank-1300``). The trial metal-only ECO of the top
(``eco-trial-1300``) ran on route-2's top and was not run again on this one.
