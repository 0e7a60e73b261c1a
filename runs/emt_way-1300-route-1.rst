Way partition at 1.3 GHz, first route: the released memory clock lead
======================================================================

The 1.3 GHz grade lays out the same partition at a ``core_clk`` period of
0.769 ns, against 0.833 ns for the released 1.2 GHz grade. This first
layout of the grade kept the released memory clock advance of 40 ps and a
power recovery floor of 30 ps (``WAY_DIE_SIDE=105.30
RECOVER_SETUP_FLOOR=30`` in ``GRADE_WAY_FLOW_VARS``, with the advance left
at the flow's default). It was built by ``make GRADE=1300 route-way`` at the
Makefile's eight threads and stopped at global routing, where the route
check found setup under its floor::

    [INFO FLW-0960] Before recovery: RVT 11826 cells 1957.9 um2, LVT 2212 cells 276.6 um2, SLVT 2628 cells 298.6 um2; setup -30.2 ps, hold 13.3 ps.
    [INFO FLW-0960] After hold repair: RVT 13510 cells 2145.9 um2, LVT 1114 cells 150.2 um2, SLVT 2021 cells 231.7 um2; setup -33.8 ps, hold 13.3 ps.
    [ERROR FLW-0940] Setup slack after global routing is -33.8 ps, under -15 ps.

The build folder was later built over. Its log is kept as
``/var/cache/log26/g1-way.log``. Nothing was routed in detail, so there is
no picture of this run.

Cause
-----

Only the memories' enables failed. The global route report listed the
``ce_in`` and ``we_in`` pins of the four memories, eight endpoints, at
-33.8 to -7.1 ps, and every other endpoint met. On the clock tree database
with placement estimates, the worst path starts at ``key_q[31]``, whose
clock arrives at 303.8 ps. It runs through the hash's XOR trees and the
fence and hit map selection, 17 cells that are mostly SLVT, and ends at
``g_slot_ram[3].u_ram.u_ram/ce_in``, whose clock arrives at 232.7 ps, with
-36.2 ps of slack.

Each picosecond of memory clock advance is taken from the memory input
paths (specification, section Clocking). At 1.2 GHz these paths had the
64 ps of the longer period to pay for the lead. The clock step set the full
lead here too, 38.4 to 44.6 ps at SS::

    [INFO FLW-0932] g_slot_ram\[3\].u_ram.u_ram on clknet_1_0__f_core_clk through BUFx4_ASAP7_75t_R: 40.0 ps ahead of its 655 launching flops at the slow corner, 15.3 ps at the fast one

The power recovery step began at -30.2 ps and ended at -33.8 ps, so most of
the shortfall was there before it ran.

Fix
---

The read path from the memories needs no lead, and hold into the memories
needs only that a memory never clocks after its launching flops at FF
(specification, section Clocking). The lead can therefore come down. Run
``emt_way-1300-route-2`` lowered it to 15 ps and run
``emt_way-1300-route-3`` to 10 and 5 ps. The grade keeps 10 ps
(``flow/grade_1300.mk``).

Results
-------

Setup is at SS and hold at FF. The grade's figures come from the log, since
the reports were lost with the folder. Cell area and the threshold shares
come from the recovery step's ``After hold repair`` line (FLW-0960), whose
area counts the 570 spare cells (66.5 um2) and leaves out taps and fill,
and the shares are of the cells without spares. The memory clock lead is
the clock step's estimate over each memory's launching flops (FLW-0932).
The 1.2 GHz column takes the same lines from the build of the release
partition (routed DEF beginning ``331737f8``), and its sign-off figures and
hold cells from run ``emt_way-route-4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz (``emt_way-route-4``)
     - 1.3 GHz (this run)
   * - Clock period, memory clock advance asked
     - 0.833 ns, 40 ps
     - 0.769 ns, 40 ps
   * - Memory clock lead at SS, at FF
     - 37.2 to 42.4 ps, 19.1 to 27.0 ps
     - 38.4 to 44.6 ps, 15.3 to 22.3 ps
   * - Setup on the global route
     - +13.6 ps
     - -33.8 ps
   * - Final setup and hold in the flow's report
     - +39.9 ps, +13.4 ps
     - not reached
   * - Setup at SS and hold at FF in sign-off
     - +48.6 ps, +12.8 ps
     - not run
   * - Cell area
     - 2,549.4 um2
     - 2,527.8 um2
   * - LVT and SLVT cells
     - 7.0%, 9.3%
     - 6.9%, 12.6% (of 16,075)
   * - Hold cells, share of cell area
     - 155, 0.5%
     - not routed
   * - Design area and utilization (``6_report.log``)
     - 8,230 um2, 77%
     - not reached

What was not checked
--------------------

The run ended at global routing, so it has no detailed route, final report,
targets check, sign-off or flat timing. The worst path and the list of
failing endpoints above were read before the folder was built over and can
no longer be checked against it.
