Top level at 1.3 GHz, first route: a provisional top on partition 3b
====================================================================

The first slice top of the 1.3 GHz grade (``core_clk`` at 0.769 ns) was laid
out on the partition of run ``emt_way-1300-route-3b``, whose memory clock
lead is 10 ps and whose final setup is +17.2 ps. It was built beside that
partition in ``/var/cache/g3b`` by ``make GRADE=1300 BUILD=/var/cache/g3b
finish-slice``, and flat timing was then run there by the target
``flat-timing``. The make output is kept as ``g3b-slice.log`` and
``g3b-flat.log`` in ``/var/cache/log26``.

The flow was that of commit ``0b183d8`` before the router's grade settings
reached the top. The stock flow's command lines in the make output carry the
grade's recovery floor (``RECOVER_SETUP_FLOOR=30``) and no router setting,
so the top's stages ran with the 1.2 GHz grade's settings apart from the
grade's constraints and that floor. The route has no overflow and no router
violations, and its routed DEF begins ``646e3ef7`` (sha256).

This top is provisional. It was not signed off, and run
``emt_slice-1300-route-2`` takes its place.

What it showed
--------------

The top's own paths close at 769 ps. The power recovery on the global route
began at +27.4 ps, already under its floor, and ended at +22.7 ps. The first
buffer removal cost 6.9 ps, and hold repair gave 2.1 ps back::

    [INFO FLW-0960] Before recovery: RVT 19646 cells 3148.3 um2, LVT 2475 cells 232.5 um2, SLVT 1680 cells 166.2 um2; setup 27.4 ps, hold 8.4 ps.
    [INFO FLW-0963] Removed 1348 buffers of 1537 candidates named ^(rebuffer|split|load_slew|max_length|wire)[0-9]; 189 put back.
    [INFO FLW-0960] After buffer removal: RVT 18466 cells 3057.2 um2, LVT 2342 cells 222.3 um2, SLVT 1645 cells 163.0 um2; setup 20.5 ps, hold 8.5 ps.
    [INFO FLW-0960] After hold repair: RVT 19730 cells 3149.9 um2, LVT 1706 cells 163.6 um2, SLVT 1220 cells 121.9 um2; setup 22.7 ps, hold 9.7 ps.

The overflow bank, which failed by 11.6 ps when release 1.4's top was timed
at the grade (run ``grade-1300-trial``), leads the global route report, and
the park RAM's write gate follows at +25.0 ps::

    u_overflow_bank.data[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1240.6 1217.9   22.7 (MET)
    u_overflow_bank.data[21]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1240.2 1217.1   23.1 (MET)
    u_overflow_bank.data[11]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1240.0 1216.7   23.3 (MET)
    u_park_queue.u_ram.u_write_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1004.2  979.2   25.0 (MET)

On the extracted wires the final report gives +28.3 ps of setup at SS, led by
the key stage's update registers, with the overflow bank from +31.6 ps and
the sweeper's count at +32.6 ps. Its worst hold at FF is a register port
link on ``reg_clk``::

    u_key_stage.upd_key[20]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1162.5 1134.2   28.3 (MET)
    u_overflow_bank.data[13]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1222.0 1190.4   31.6 (MET)
    u_sweeper.count[30]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1221.2 1188.7   32.6 (MET)
    u_reg_port.u_front.key2[8]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  142.5  149.4    6.9 (MET)

Flat timing follows the partition's worst paths. Its summary reads::

    flat func slow: setup 17.2 ps, hold 20.7 ps, insertion 536.5 ps (u_reg_port.u_cmd_fifo.head[78]$_SDFFE_PP0P_/CLK), cross-boundary skew 60.3 ps over 8408 paths
    flat func fast: setup 203.9 ps, hold 6.6 ps, insertion 297.3 ps (u_way3/u_hit_map.g_bank[1].bank_hits[30]$_SDFFE_PP0P_/CLK), cross-boundary skew 28.1 ps over 8408 paths
    flat shift slow: setup 524.1 ps, hold 20.7 ps, insertion 536.5 ps (u_reg_port.u_cmd_fifo.head[78]$_SDFFE_PP0P_/CLK), cross-boundary skew 60.3 ps over 8408 paths
    flat shift fast: setup 656.1 ps, hold 6.6 ps, insertion 297.3 ps (u_way3/u_hit_map.g_bank[1].bank_hits[30]$_SDFFE_PP0P_/CLK), cross-boundary skew 28.1 ps over 8408 paths

All twenty endpoints that flat timing lists for ``core_clk`` at SS are memory
inputs of the four copies. The chip enable of ``g_slot_ram[3]`` leads in
every copy at +17.2 ps, which is the partition's own final figure on the same
pin, so the top neither adds to that path nor takes from it::

    u_way3/g_slot_ram[3].u_ram.u_ram/ce_in (fakeram_256x128) 1147.5 1130.3   17.2 (MET)
    u_way1/g_slot_ram[3].u_ram.u_ram/ce_in (fakeram_256x128) 1147.3 1130.1   17.2 (MET)
    u_way2/g_slot_ram[3].u_ram.u_ram/ce_in (fakeram_256x128) 1147.4 1130.2   17.2 (MET)
    u_way0/g_slot_ram[3].u_ram.u_ram/ce_in (fakeram_256x128) 1147.0 1129.7   17.2 (MET)

The worst flat hold at FF is the same register port link as in the final
report, 0.3 ps lower at +6.6 ps. Flat setup at this top therefore rises only
with the partition, which run ``emt_way-1300-route-4b`` then raised to
+27.0 ps.

For this record the project's top targets check
(``scripts/check_slice_targets.py`` with the arguments of ``make
targets-slice`` and the grade's flat setup floor of 10 ps) was run on the
build afterwards. It only reads the build, and every target was met::

    PASS hold buffers of the top: 119.7 um2, 3.6% of 3341.0 um2 (target < 10%)
    PASS SLVT cells of the top: 1220 of 21846, 5.6% (target <= 28%)
    PASS cells summed over levels: 86246 (4 x 16100 + 21846) (target 88,000 as corrected, within 5%)
    12 of 12 targets met

Results
-------

Setup is at SS and hold at FF. The global route and final figures are the
flow's own reports (``5_slice_global_route.rpt`` and ``6_slice_final.rpt``),
with the setup before recovery from the recovery step's first FLW-0960 line.
The cell area is the sum in that step's ``After hold repair`` line, which
counts the 810 spare cells (94.5 um2) and leaves out taps, fill and decap.
At run ``emt_slice-1300-route-2`` that sum equals the sign-off's cell area.
The other figures come from the targets check.
The 1.2 GHz column takes the flow's reports from the release build (routed
DEF beginning ``c67661c2``) and the rest from run ``emt_slice-route-10``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz (``emt_slice-route-10``)
     - 1.3 GHz (this run)
   * - Clock period, partition below
     - 0.833 ns, ``emt_way-route-4``
     - 0.769 ns, ``emt_way-1300-route-3b``
   * - Setup on the global route, before recovery
     - +29.5 ps, +38.3 ps
     - +22.7 ps, +27.4 ps
   * - Final setup and hold in the flow's report
     - +40.4 ps, +8.5 ps
     - +28.3 ps, +6.9 ps
   * - Setup at SS and hold at FF in sign-off, top alone
     - +52.4 ps, +7.6 ps
     - not run
   * - Flat setup at SS, hold at FF, functional mode
     - +40.4 ps, +8.5 ps
     - +17.2 ps, +6.6 ps
   * - Flat setup at SS, hold at FF, shift mode
     - +590.7 ps, +8.5 ps
     - +524.1 ps, +6.6 ps
   * - Power on the workload
     - 132.11 mW
     - not run
   * - Cell area, spares included
     - 3,405.6 um2
     - 3,435.4 um2
   * - Cells of the top, over the levels
     - 21,675, 86,303
     - 21,846, 86,246
   * - Root to any flop or memory clock pin
     - 543.1 ps
     - 536.5 ps
   * - Skew between communicating flops across levels, SS and FF
     - 57.6 ps, 37.2 ps
     - 60.3 ps, 28.1 ps
   * - Hold cells of the top, SLVT cells
     - 3.3%, 7.2%
     - 3.6%, 5.6%

What was not run
----------------

The top was not signed off, so it has no power, drop, bench, coverage or
sign-off timing figures, and the project's other checks (spares, scan,
latency table, netlist simulation, reset check and the top's drop) were not
run on it. No picture of it is committed. Why the first buffer removal of
the recovery lost 6.9 ps on a top that was already under the floor was not
examined.
