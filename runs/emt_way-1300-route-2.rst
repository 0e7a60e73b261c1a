Way partition at 1.3 GHz, second route: a 15 ps memory clock lead
==================================================================

This layout of the 1.3 GHz partition (``core_clk`` at 0.769 ns) asked for a
memory clock advance of 15 ps in place of the released 40 ps and kept the
rest of run ``emt_way-1300-route-1``, with ``WAY_DIE_SIDE=105.30
RECOVER_SETUP_FLOOR=30 MEMORY_CLOCK_ADVANCE=15`` in ``GRADE_WAY_FLOW_VARS``.
It was built in ``/var/cache/g2a`` by ``make GRADE=1300 route-way`` at the
Makefile's eight threads, and its log is ``/var/cache/log26/g2a-way.log``.
Run 1's log shows the same placement, so the two runs differ from the clock
step on. The route has no overflow and no router violations. A duplicate
build in ``/var/cache/g2b`` gave the same routed DEF (``sha256`` beginning
``a3890ee8``).

What changed
------------

The clock step set leads of 15.4 to 19.5 ps at SS, and setup on the global
route rose from -33.8 to -7.5 ps, inside the route check's -15 ps floor.
Only the enables of ``g_slot_ram[3]`` still failed::

    g_slot_ram[3].u_ram.u_ram/ce_in (fakeram_256x128)  957.4  964.9   -7.5 (VIOLATED)
    g_slot_ram[3].u_ram.u_ram/we_in (fakeram_256x128)  957.4  958.3   -0.9 (VIOLATED)
    g_slot_ram[2].u_ram.u_ram/we_in (fakeram_256x128)  956.1  955.6    0.5 (MET)

The final report, on the extracted wires, meets setup with +6.3 ps at the
same endpoint::

    g_slot_ram[3].u_ram.u_ram/ce_in (fakeram_256x128)  933.1  926.8    6.3 (MET)
    g_slot_ram[3].u_ram.u_ram/we_in (fakeram_256x128)  933.1  924.0    9.1 (MET)
    parity_e4[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  992.0  979.4   12.6 (MET)

The margin is too small for the grade. Its 30 ps recovery floor counts
12 ps from the global route to the extracted wires, 8 ps from the partition
alone to flat timing and 10 ps for metal-only changes
(``flow/grade_1300.mk``). The partition alone therefore needs about 18 ps
after extraction to keep the 10 ps in flat timing. Run
``emt_way-1300-route-3`` lowered the lead further.

Results
-------

Setup is at SS and hold at FF, both from the flow's own reports
(``5_way_global_route.rpt`` and ``6_way_final.rpt``). Cell area and the
threshold shares come from the recovery step's ``After hold repair`` line
(FLW-0960), whose area counts the 570 spare cells (66.5 um2) and leaves out
taps and fill, and the shares are of the cells without spares. Hold cells
are counted in the routed DEF as the targets check counts them. The memory
clock lead is the clock step's estimate over each memory's launching flops
(FLW-0932). The 1.2 GHz column takes the same lines from the build of the
release partition (routed DEF beginning ``331737f8``), and its sign-off
figures and hold cells from run ``emt_way-route-4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz (``emt_way-route-4``)
     - 1.3 GHz (this run)
   * - Clock period, memory clock advance asked
     - 0.833 ns, 40 ps
     - 0.769 ns, 15 ps
   * - Memory clock lead at SS, at FF
     - 37.2 to 42.4 ps, 19.1 to 27.0 ps
     - 15.4 to 19.5 ps, 6.6 to 18.3 ps
   * - Setup on the global route
     - +13.6 ps
     - -7.5 ps
   * - Final setup and hold in the flow's report
     - +39.9 ps, +13.4 ps
     - +6.3 ps, +13.4 ps
   * - Setup at SS and hold at FF in sign-off
     - +48.6 ps, +12.8 ps
     - not run
   * - Cell area
     - 2,549.4 um2
     - 2,516.5 um2
   * - LVT and SLVT cells
     - 7.0%, 9.3%
     - 7.7%, 11.3% (of 15,996)
   * - Hold cells, share of cell area
     - 155, 0.5%
     - 185, 0.6%
   * - Design area and utilization (``6_report.log``)
     - 8,230 um2, 77%
     - 8,198 um2, 77%

The routed picture was drawn by the Makefile's ``route-picture-way`` target
into ``/var/cache/g2a/emt_way/routed.png`` and is not committed.

What was not checked
--------------------

The figures are the flow's own reports. The layout was not signed off, and
neither the targets check nor flat timing was run on it.
