Top level at 1.3 GHz, second route: the grade's top on partition 4b
===================================================================

The second slice top of the 1.3 GHz grade (``core_clk`` at 0.769 ns) is the
grade's own top. It was built at commit ``d4fd348`` on the partition of run
``emt_way-1300-route-4b`` by ``make -j2 signoff-1300`` in the working tree,
into ``build/grade_1300``, and the whole make output is kept as
``/var/cache/log26/s1300-1.log``. The make took the partition as already
built there (routed DEF beginning ``f3272a39``, equal to run 4b's) and wrote
its clock latency table again. It then built the top from synthesis to GDS
with the router's grade settings, ran the sign-off command on the
partition, the project's checks and the sign-off command on the top. The
route has no overflow and no router violations, and the top's routed DEF
begins ``3218cd7c`` (sha256).

.. image:: emt_slice-1300-route.png
   :width: 640
   :alt: Routed top of run emt_slice-1300-route-2

The picture is drawn from this run's routed DEF by ``flow/slice/image.tcl``
with the environment that ``make route-image-slice`` sets and the grade's
partition abstract. It shows the four partition copies in their corners and
the top's logic and register files in the hub between them.

Both sign-off runs passed every check but ``record``, and the top also failed
``levels``, which reads the partition's verdict. Its layouts were then
superseded by the RTL change of commit ``1f36911``, which clears the
register port's pop pointer and read return at the eighteenth ``core_clk``
edge of a core reset in place of the sixteenth. That change makes a new base
for both grades, so this run records the grade's closure and is not a
release.

What changed
------------

Against run ``emt_slice-1300-route-1`` the top has the router's grade
settings and sits on partition 4b. Setup before the power recovery rose from
+27.4 to +42.8 ps, and the recovery took it down to +10.1 ps at the global
route. The second buffer removal alone cost 18.6 ps::

    [INFO FLW-0960] Before recovery: RVT 19172 cells 3098.8 um2, LVT 2701 cells 269.1 um2, SLVT 2346 cells 238.1 um2; setup 42.8 ps, hold 9.5 ps.
    [INFO FLW-0960] After threshold recovery: RVT 18983 cells 3070.1 um2, LVT 1851 cells 189.8 um2, SLVT 1910 cells 198.2 um2; setup 24.9 ps, hold 10.7 ps.
    [INFO FLW-0960] After the second buffer removal: RVT 18900 cells 3063.9 um2, LVT 1849 cells 189.6 um2, SLVT 1908 cells 198.1 um2; setup 6.3 ps, hold 10.7 ps.
    [INFO FLW-0960] After hold repair: RVT 18999 cells 3072.4 um2, LVT 1849 cells 189.6 um2, SLVT 1908 cells 198.1 um2; setup 10.1 ps, hold 11.4 ps.

The merge's input registers and bank gate enables lead the global route
report::

    u_merge.in_data[32]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1173.6 1163.5   10.1 (MET)
    u_merge.g_bank_stage[3].u_bank_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1090.5 1079.7   10.8 (MET)
    u_merge.in_data[61]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1177.3 1165.2   12.1 (MET)

On the extracted wires the top's own paths come out as in route 1. The final
report gives +28.7 ps of setup at SS on the key stage's update registers, and
its worst hold at FF is a merge register::

    u_key_stage.upd_result[23]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1169.3 1140.7   28.7 (MET)
    u_key_stage.upd_result[29]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1167.7 1138.9   28.8 (MET)
    u_merge.merged_data[16]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  287.6  298.0   10.5 (MET)
    u_reg_port.u_front.key2[13]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  139.3  150.0   10.7 (MET)

Flat timing again follows the partition, and gains the 9.8 ps that the
partition gained from 3b to 4b::

    flat func slow: setup 27.0 ps, hold 26.0 ps, insertion 545.4 ps (u_sequencer.job_result[22]$_SDFFE_PP0P_/CLK), cross-boundary skew 29.1 ps over 8408 paths
    flat func fast: setup 199.8 ps, hold 10.5 ps, insertion 293.9 ps (u_way3/u_hit_map.g_bank[3].bank_hits[21]$_SDFFE_PP0P_/CLK), cross-boundary skew 27.8 ps over 8408 paths
    flat shift slow: setup 535.0 ps, hold 26.0 ps, insertion 545.4 ps (u_sequencer.job_result[22]$_SDFFE_PP0P_/CLK), cross-boundary skew 29.1 ps over 8408 paths
    flat shift fast: setup 660.9 ps, hold 10.5 ps, insertion 293.9 ps (u_way3/u_hit_map.g_bank[3].bank_hits[21]$_SDFFE_PP0P_/CLK), cross-boundary skew 27.8 ps over 8408 paths

The worst flat endpoint at SS is the chip enable of ``g_slot_ram[3]`` in all
four copies, at the partition's own final +27.0 ps. The memory inputs of the
copies take the first twelve places, and the top's first path follows at
+28.7 ps::

    u_way0/g_slot_ram[3].u_ram.u_ram/ce_in (fakeram_256x128) 1159.2 1132.2   27.0 (MET)
    u_way3/g_slot_ram[3].u_ram.u_ram/ce_in (fakeram_256x128) 1159.1 1132.1   27.0 (MET)
    u_way1/g_slot_ram[3].u_ram.u_ram/ce_in (fakeram_256x128) 1157.8 1130.8   27.0 (MET)
    u_way2/g_slot_ram[3].u_ram.u_ram/ce_in (fakeram_256x128) 1158.1 1131.1   27.0 (MET)
    u_key_stage.upd_result[23]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1169.3 1140.7   28.7 (MET)

The worst flat hold at FF is the merge register of the final report, at the
same +10.5 ps. The grade's settings raised the top's SLVT share from 5.6% to
8.7% and lowered its hold cells from 3.6% to 2.6% of cell area, for 100 more
cells and 24.7 um2 more area than route 1.

Sign-off
--------

In ``make signoff-1300``::

    SIGNOFF FAIL emt_way-1300 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL emt_slice-1300 (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

The top's two failing checks read::

    FAIL  levels       0 of 1 items passed, 0 s
            fail emt_way: build/grade_1300/signoff-way/report.json says FAIL
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for emt_slice-1300: run once with --record, and commit it

The partition's ``record`` check fails in the same way. Every other check
that applies passed at both levels, the grade's goals included (2 of 2 at
the partition, 3 of 3 at the top).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``emt_way-1300``
     - ``emt_slice-1300``
   * - Setup at SS, hold at FF
     - +32.0 ps, +12.7 ps
     - +38.6 ps, +9.1 ps
   * - Cell area
     - 2,610.5 um2
     - 3,460.1 um2
   * - Power on the workload, drop
     - 33.08 mW, 0.66%
     - 143.56 mW, 1.58%
   * - Lines and branches covered
     - 99.5%, 98.2%
     - 99.3%, 97.3%
   * - Mutants caught, all and control
     - 96.7%, 90.0%
     - 96.7%, 95.0%
   * - Bench
     - 1,290.2 Mpps
     - 1,290.2 Mpps

Project checks
--------------

Every project check that ``make signoff-1300`` runs passed. The partition's
targets check gave::

    PASS insertion delay: 316.4 ps at u_hit_map.g_bank[3].bank_hits[21]$_SDFFE_PP0P_/CLK, limit 350
    PASS skew at slow: 35.5 ps over 2906 sinks with the memories' advance, limit 80
    PASS flop skew at slow: 24.7 ps over 2902 flops, limit 35
    PASS skew at fast: 19.8 ps over 2906 sinks with the memories' advance, limit 80
    PASS flop skew at fast: 18.9 ps over 2902 flops, limit 35
    PASS memory clock advance: 15.1, 19.4, 23.9, 14.4 ps at slow, window 0 to 70; 8.7, 2.5, 7.8, 9.3 ps at fast, at least 0
    PASS hold buffers: 200 cells, 14.7 of 2544.1 um2 (0.6%), limit 10%
    PASS SLVT cells: 2061 of 16591 (12.4%), limit 28%
    PASS utilization: 55.0% after global placement, target 54 +- 2; 58.7% routed
    PASS scan_en tree: 2931 scan enables over 9 levels, widest net 64 loads (limit 64), 0 on the pin's own net

and the top's::

    PASS flat setup slack at slow: 27.0 ps (target >= 10 ps)
    PASS flat hold slack at slow: 26.0 ps (target >= 0 ps)
    PASS partition clock pins at slow: within 1.1 ps (target within 15 ps)
    PASS flat setup slack at fast: 199.8 ps (target >= 0 ps)
    PASS flat hold slack at fast: 10.5 ps (target >= 0 ps)
    PASS partition clock pins at fast: within 0.8 ps (target within 15 ps)
    PASS insertion delay, root to any flop or memory clock pin: 545.4 ps (target <= 595 ps)
    PASS skew between communicating flops across levels: 29.1 ps (target <= 100 ps)
    PASS channels between partitions: 10.81 10.82 um (target <= 12 um)
    PASS hold buffers of the top: 87.2 um2, 2.6% of 3365.6 um2 (target < 10%)
    PASS SLVT cells of the top: 1908 of 21946, 8.7% (target <= 28%)
    PASS cells summed over levels: 88310 (4 x 16591 + 21946) (target 88,000 as corrected, within 5%)

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Partition targets, spares and scan
     - all met; spares within 8.6 um; SCAN PASS, 4 chains of 2,902 flops
   * - Maps' clock gate check and queue-drained register check
     - MAP GATE CHECK PASS, IRQ DRAINED CHECK PASS
   * - Top targets with flat timing
     - 12 of 12 met
   * - Latency table against flat timing
     - within 1.0 ps (bound 2.0 ps) at every port register and memory clock
       pin of the four copies
   * - Top spares and scan
     - spares within 16.8 um; SCAN PASS, 21 chains of 15,752 flops
   * - Gate-level simulation and reset check
     - 12 of 12 runs on the top's netlist twice, and the workload; 455 core
       cycles with no unknown output
   * - Top drop and power by the project's own check
     - 0.66% VDD and 0.82% VSS, 1.31% and 1.48% with the partition's 0.66%;
       143.8 mW

The top's drop check read the partition's power and drop from its sign-off
report, whose verdict was FAIL on the ``record`` check alone.

Results
-------

Setup is at SS and hold at FF. The global route and final figures are the
flow's own reports (``5_slice_global_route.rpt`` and ``6_slice_final.rpt``).
Sign-off figures, power and the cell area of route 2 are the sign-off
command's. Route 1 was not signed off, and its cell area is the sum in the
recovery step's ``After hold repair`` line (FLW-0960), which at route 2
equals the sign-off's figure. The other figures come from the targets check.
The 1.2 GHz column takes the flow's reports from the release build (routed
DEF beginning ``c67661c2``) and the rest from runs ``emt_slice-route-10``
and ``release-1.4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz (``emt_slice-route-10``)
     - 1.3 GHz, ``emt_slice-1300-route-1``
     - 1.3 GHz, this run
   * - Clock period, partition below
     - 0.833 ns, ``emt_way-route-4``
     - 0.769 ns, ``emt_way-1300-route-3b``
     - 0.769 ns, ``emt_way-1300-route-4b``
   * - Setup on the global route, before recovery
     - +29.5 ps, +38.3 ps
     - +22.7 ps, +27.4 ps
     - +10.1 ps, +42.8 ps
   * - Final setup and hold in the flow's report
     - +40.4 ps, +8.5 ps
     - +28.3 ps, +6.9 ps
     - +28.7 ps, +10.5 ps
   * - Setup at SS and hold at FF in sign-off, top alone
     - +52.4 ps, +7.6 ps
     - not run
     - +38.6 ps, +9.1 ps
   * - Flat setup at SS, hold at FF, functional mode
     - +40.4 ps, +8.5 ps
     - +17.2 ps, +6.6 ps
     - +27.0 ps, +10.5 ps
   * - Flat setup at SS, hold at FF, shift mode
     - +590.7 ps, +8.5 ps
     - +524.1 ps, +6.6 ps
     - +535.0 ps, +10.5 ps
   * - Power on the workload, drop
     - 132.11 mW, 1.45%
     - not run
     - 143.56 mW, 1.58%
   * - Cell area, spares included
     - 3,405.6 um2
     - 3,435.4 um2
     - 3,460.1 um2
   * - Cells of the top, over the levels
     - 21,675, 86,303
     - 21,846, 86,246
     - 21,946, 88,310
   * - Root to any flop or memory clock pin
     - 543.1 ps
     - 536.5 ps
     - 545.4 ps
   * - Skew between communicating flops across levels, SS and FF
     - 57.6 ps, 37.2 ps
     - 60.3 ps, 28.1 ps
     - 29.1 ps, 27.8 ps
   * - Hold cells of the top, SLVT cells
     - 3.3%, 7.2%
     - 3.6%, 5.6%
     - 2.6%, 8.7%
   * - Bench
     - 1,191.1 Mpps
     - not run
     - 1,290.2 Mpps

The bench rose with the clock (8.3%) and power a little more (8.7%). The
cell area grew by 54.5 um2 (1.6%) at the top and by 61.1 um2 (2.4%) in each
partition, against 2,549.4 um2 and 30.46 mW for the release partition.

What was not run
----------------

Neither level was run with ``--record``, so ``runs/signoff.csv`` has no row
for the grade and the ``record`` check failed at both. The top's ``levels``
check failed only because it reads that partition verdict. The release bars
(``--release``) and the grade's ECO configurations were not run on these
layouts. Why the recovery's second buffer removal took setup on the global
route down by 18.6 ps, to 23.7 ps under the floor of 30 ps, was not
examined. The
layouts are superseded by commit ``1f36911``, and no figure of this run
carries over to the new base.
