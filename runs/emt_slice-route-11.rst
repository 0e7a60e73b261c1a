Slice top, eleventh route: the read clear at the eighteenth edge
================================================================

Release 1.5 changes one line of the top's RTL: the register port clears its
pop pointer and read return at the eighteenth ``core_clk`` edge of a core
reset in place of the sixteenth (commit ``1f36911``, specification, section
Clock-domain crossings and resets). The change adds two flops to the hold
timer of ``u_read_clear`` and none to the partition, so the 1.2 GHz grade's
partition keeps release 1.4's routed DEF (``331737f8``, run
``emt_way-route-4``), and only the top was laid out again. No setting of the
1.2 GHz grade changed.

.. image:: emt_slice-route-11.png
   :width: 420
   :alt: Routed top of run emt_slice-route-11

The top was built in two clean clones, at commits ``1f36911`` and
``27c31ba``, each by ``make -j4 signoff SIGNOFF_FLAGS=--record``, and both
gave the routed DEF ``eaa51727``, so the figures below hold for the release
(run ``release-1.5``). Release 1.4's top was ``c67661c2``.

.. list-table:: The 1.2 GHz grade's top, before and after
   :header-rows: 1

   * - Figure
     - ``emt_slice-route-10`` (release 1.4)
     - ``emt_slice-route-11``
   * - Sign-off setup at SS, hold at FF
     - +52.4 ps, +7.6 ps
     - +48.5 ps, +7.0 ps
   * - Flat setup at SS, hold at FF
     - +40.4 ps, +8.5 ps
     - +37.5 ps, +7.1 ps
   * - Flat shift mode, setup and hold
     - +590.7 ps, +8.5 ps
     - +587.6 ps, +7.1 ps
   * - Root to any flop or memory clock pin
     - 543.1 ps
     - 532.8 ps
   * - Skew across levels at SS
     - 57.6 ps
     - 24.2 ps
   * - Hold buffers of the top
     - 3.3%
     - 2.3%
   * - SLVT cells of the top
     - 7.2%
     - 4.2%
   * - Power on the workload (goal 132.2 mW)
     - 132.11 mW
     - 132.17 mW
   * - Cell area (goal 3,492.5 um2)
     - 3,405.6 um2
     - 3,369.8 um2
   * - Static drop
     - 1.45%
     - 1.45%
   * - Cells over both levels
     - 86,303
     - 85,763

The power goal is met by 0.03 mW, which is less than the figures' change
from one layout to the next. The cross-boundary, bank hold and trial ECO
records of the 1.2 GHz grade (``cross-boundary-3``, ``hold-bank-3`` and
``eco-trial-3``) were made on release 1.4's top and were not made again.
This top was judged by the sign-off, flat timing and the project's checks
of ``make signoff`` alone.
