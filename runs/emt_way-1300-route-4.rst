Way partition at 1.3 GHz, fourth route: the router's grade settings
===================================================================

The 1.3 GHz partition (``core_clk`` at 0.769 ns) keeps the 10 ps memory
clock lead of run ``emt_way-1300-route-3b`` and adds the router's grade
settings from ``tools/``. Run ``emt_way-1300-route-4a`` took the design
setting that lets repair spend more area on speed
(``tools/grade_1300_design.tcl``), and run ``emt_way-1300-route-4b`` took
high effort in every stage as well (``tools/grade_1300_session.tcl``). Both
had ``WAY_DIE_SIDE=105.30 RECOVER_SETUP_FLOOR=30 MEMORY_CLOCK_ADVANCE=10``
and were built by ``make GRADE=1300 route-way`` at the Makefile's eight
threads, in ``/var/cache/g4a`` and ``/var/cache/g4b``, with logs
``g4a-way.log`` and ``g4b-way.log`` in ``/var/cache/log26``. Both routes
have no overflow and no router violations.

Run 4b's settings are the grade's, committed at ``d4fd348``, and you
rebuild it with ``make GRADE=1300 route-way``. That build in
``build/grade_1300`` gave the same routed DEF as 4b (``sha256`` beginning
``f3272a39``).

.. image:: emt_way-1300-route.png
   :width: 420
   :alt: Routed partition of run emt_way-1300-route-4b

The picture is drawn from 4b's routed DEF by ``flow/way/picture.tcl``, as
``make route-picture-way`` draws it: the four table memories in green, in
two abutted pairs, and the logic between and around them.

What changed
------------

The design setting is stored after the floorplan, so placement repair
already works with it and 4a's placement differs from run 3b's. It gained
little. Setup on the global route went from -5.7 to -4.5 ps, and four
memory enables still failed there::

    g_slot_ram[2].u_ram.u_ram/ce_in (fakeram_256x128)  964.3  968.8   -4.5 (VIOLATED)
    g_slot_ram[3].u_ram.u_ram/ce_in (fakeram_256x128)  972.8  975.9   -3.2 (VIOLATED)
    g_slot_ram[3].u_ram.u_ram/we_in (fakeram_256x128)  972.8  975.5   -2.7 (VIOLATED)

The final report gave +18.0 ps against 3b's +17.2 ps.

With high effort as well, 4b is the first layout of the grade that meets
setup on the global route, at +9.0 ps::

    g_slot_ram[3].u_ram.u_ram/ce_in (fakeram_256x128)  970.3  961.2    9.0 (MET)
    g_slot_ram[2].u_ram.u_ram/wd_in[115] (fakeram_256x128)  966.5  956.4   10.1 (MET)

and its final report has +27.0 ps of setup and +12.9 ps of hold::

    g_slot_ram[3].u_ram.u_ram/ce_in (fakeram_256x128)  951.2  924.2   27.0 (MET)
    g_slot_ram[1].u_ram.u_ram/ce_in (fakeram_256x128)  946.5  919.3   27.2 (MET)
    g_slot_ram[2].u_ram.u_ram/we_in (fakeram_256x128)  941.9  914.7   27.2 (MET)
    result_q[6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  183.4  196.4   12.9 (MET)

The gain lies in the enable logic itself. From the launching flop's clock
to ``g_slot_ram[3]``'s ``ce_in``, the worst path takes 612.5 ps in 4b
against 634.3 ps in 3b, although the memory's clock leads that flop's by
59.4 ps in 4b and by 47.5 ps in 3b. It cost 79.6 um2 more cell area than 3b
(3.1%), 491 more cells and a higher SLVT share. The grade records its area
against the 1.2 GHz grade with no goal. 4b's +27.0 ps clears the roughly
18 ps that the partition alone needs after extraction to keep 10 ps in flat
timing (run ``emt_way-1300-route-2``).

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
     - 1.3 GHz, ``4a``
     - 1.3 GHz, ``4b``
   * - Clock period, memory clock advance asked
     - 0.833 ns, 40 ps
     - 0.769 ns, 10 ps
     - 0.769 ns, 10 ps
   * - Memory clock lead at SS, at FF
     - 37.2 to 42.4 ps, 19.1 to 27.0 ps
     - 8.4 to 11.8 ps, 10.5 to 14.1 ps
     - 9.0 to 14.1 ps, -10.5 to 7.8 ps
   * - Setup on the global route
     - +13.6 ps
     - -4.5 ps
     - +9.0 ps
   * - Final setup and hold in the flow's report
     - +39.9 ps, +13.4 ps
     - +18.0 ps, +13.8 ps
     - +27.0 ps, +12.9 ps
   * - Setup at SS and hold at FF in sign-off
     - +48.6 ps, +12.8 ps
     - not run
     - not run
   * - Cell area
     - 2,549.4 um2
     - 2,538.8 um2
     - 2,610.6 um2
   * - LVT and SLVT cells
     - 7.0%, 9.3%
     - 6.9%, 11.4% (of 16,156)
     - 5.9%, 12.4% (of 16,591)
   * - Hold cells, share of cell area
     - 155, 0.5%
     - 170, 0.5%
     - 200, 0.6%
   * - Design area and utilization (``6_report.log``)
     - 8,230 um2, 77%
     - 8,220 um2, 77%
     - 8,292 um2, 78%

The clock step's estimate puts the clocks of ``g_slot_ram[1]`` and
``g_slot_ram[2]`` 10.5 and 2.0 ps behind their launching flops at FF in 4b.
The targets check (``scripts/check_way_targets.py`` with the arguments of
``make targets-way``) was run on the grade's build in ``build/grade_1300``,
whose routed DEF equals 4b's. It measures each memory against the mean of
all flops on the extracted wires, and there every memory leads at both
corners::

    PASS memory clock advance: 15.1, 19.4, 23.9, 14.4 ps at slow, window 0 to 70; 8.7, 2.5, 7.8, 9.3 ps at fast, at least 0
    targets: all met

The picture of 4a was drawn the same way into
``/var/cache/g4a/emt_way/routed.png`` and is not committed.

What was not checked
--------------------

The figures are the flow's own reports, apart from the targets check on
4b's layout. Neither layout was signed off, and flat timing was not run on
either. The memory lead at FF is 2.5 ps for one memory on the extracted
wires (``g_slot_ram[1]``), close to its floor of 0 ps, and 4a was not
given the targets check.
