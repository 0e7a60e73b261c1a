Way partition at 1.3 GHz, third route: 5 and 10 ps memory clock leads
======================================================================

Two layouts of the 1.3 GHz partition (``core_clk`` at 0.769 ns) asked for a
smaller memory clock advance than run ``emt_way-1300-route-2``. Run
``emt_way-1300-route-3a`` asked for 5 ps and run ``emt_way-1300-route-3b``
for 10 ps, with ``WAY_DIE_SIDE=105.30 RECOVER_SETUP_FLOOR=30`` and
``MEMORY_CLOCK_ADVANCE`` in ``GRADE_WAY_FLOW_VARS``. Both were built by
``make GRADE=1300 route-way`` at the Makefile's eight threads, in
``/var/cache/g3a`` and ``/var/cache/g3b``, with logs ``g3a-way.log`` and
``g3b-way.log`` in ``/var/cache/log26``. Runs 2, 3a and 3b have the same
placed DEF, so the runs of the grade so far differ only from the clock step
on. Both routes have no overflow and no router violations.

What changed
------------

The clock step set leads of 4.8 to 8.9 ps at SS in 3a and 9.5 to 15.0 ps in
3b. Setup on the global route followed the lead, at -33.8, -7.5, -5.7 and
-2.6 ps for 40, 15, 10 and 5 ps asked. The memory enables were still the
worst endpoints, in 3a::

    g_slot_ram[3].u_ram.u_ram/ce_in (fakeram_256x128)  965.1  967.7   -2.6 (VIOLATED)
    g_slot_ram[1].u_ram.u_ram/ce_in (fakeram_256x128)  969.2  966.6    2.6 (MET)

and in 3b::

    g_slot_ram[3].u_ram.u_ram/we_in (fakeram_256x128)  964.1  969.8   -5.7 (VIOLATED)
    g_slot_ram[3].u_ram.u_ram/ce_in (fakeram_256x128)  964.1  968.7   -4.6 (VIOLATED)

After extraction the two came out nearly equal, 3a at +16.4 ps and 3b at
+17.2 ps, on the same enable::

    g_slot_ram[3].u_ram.u_ram/ce_in (fakeram_256x128)  942.7  926.3   16.4 (MET)
    g_slot_ram[3].u_ram.u_ram/ce_in (fakeram_256x128)  941.6  924.4   17.2 (MET)

The grade takes 3b's 10 ps (``flow/grade_1300.mk``). Its final setup is as
good as 3a's, and it keeps more lead at FF, where the memory inputs must
hold, with fewer hold cells (203 against 225). Both stay short of the roughly
18 ps that the partition alone needs after extraction to keep 10 ps in flat
timing (run ``emt_way-1300-route-2``). Run ``emt_way-1300-route-4`` adds the
router's grade settings on top of the 10 ps lead.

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
     - 1.3 GHz, ``3a``
     - 1.3 GHz, ``3b``
   * - Clock period, memory clock advance asked
     - 0.833 ns, 40 ps
     - 0.769 ns, 5 ps
     - 0.769 ns, 10 ps
   * - Memory clock lead at SS, at FF
     - 37.2 to 42.4 ps, 19.1 to 27.0 ps
     - 4.8 to 8.9 ps, 4.8 to 7.9 ps
     - 9.5 to 15.0 ps, 6.4 to 9.2 ps
   * - Setup on the global route
     - +13.6 ps
     - -2.6 ps
     - -5.7 ps
   * - Final setup and hold in the flow's report
     - +39.9 ps, +13.4 ps
     - +16.4 ps, +13.2 ps
     - +17.2 ps, +13.8 ps
   * - Setup at SS and hold at FF in sign-off
     - +48.6 ps, +12.8 ps
     - not run
     - not run
   * - Cell area
     - 2,549.4 um2
     - 2,521.2 um2
     - 2,531.0 um2
   * - LVT and SLVT cells
     - 7.0%, 9.3%
     - 7.8%, 11.0% (of 16,055)
     - 7.7%, 11.7% (of 16,100)
   * - Hold cells, share of cell area
     - 155, 0.5%
     - 225, 0.7%
     - 203, 0.6%
   * - Design area and utilization (``6_report.log``)
     - 8,230 um2, 77%
     - 8,202 um2, 77%
     - 8,212 um2, 77%

The routed pictures were drawn by the Makefile's ``route-picture-way``
target into ``routed.png`` in ``/var/cache/g3a/emt_way`` and
``/var/cache/g3b/emt_way`` and are not committed.

What was not checked
--------------------

The figures are the flow's own reports. Neither layout was signed off or
given the targets check. A top built on 3b's partition and its flat timing
stand in ``/var/cache/g3b`` beside it, and are not part of this record.
