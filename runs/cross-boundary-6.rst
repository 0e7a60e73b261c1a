Timing across the partition boundary, sixth run
===============================================

The exact-match slice ``emt_slice`` drives four copies of the hardened
partition ``emt_way`` from its key stage and collects their answers in the
merge. This record repeats ``cross-boundary-5`` on the 1.2 GHz grade's
layouts of release 1.8: the top with routed DEF SHA-256 ``c8356576`` (run
``emt_slice-route-14``) and the partition with DEF ``1b01bff0`` (run
``emt_way-route-7``). ``cross-boundary-5`` was made on release 1.6's top of
run ``emt_slice-route-12`` (DEF ``0fc9af7b``) and partition of run
``emt_way-route-5`` (DEF ``1fcadfa2``), and its figures are the "before"
column below. Release 1.7's layouts were never measured this way. Release
1.8 builds the partition's clock tree from buffers sized by load, keeps the
buffer that took the loads of an earlier removal in the power recovery, and
lays out the top again on the new partition.

The layouts were read in a copy of the release build, made from a clean
clone of commit ``ab4deb8``, in a worktree at the same commit. The copy was
taken once both tops' routed DEFs existed, while the release build's
sign-off still ran, and the top's hand-off views had not been written yet.
No layout was built again. The tracked files were dated back to before the
build's first file, and each of the eight content stamps of the grade (the
partition's synthesis, layout and latency inputs, the top's four view
stamps and its grade stamp) was computed again and found equal to the stamp
in the build. With these stamps held by ``-o``, ``make -n`` had nothing to
build for the targets below. The routed DEFs were checked against the
release build's before and after the runs.

Flat timing was run again into a folder of its own. Its reports, tables and
summaries equal byte for byte those that ``make targets-slice`` wrote into
the copy's ``build/flat`` and those of the release build's own sign-off.

Commands
--------

From the worktree's root, with ``O`` holding ``-o`` and the path of every
equal stamp, ``T`` the thread settings ``LAYOUT_THREADS=3 SLICE_THREADS=3
FLOW_THREADS=3``, ``SCRATCH`` a copy of ``build/emt_slice`` in
``build/cross-boundary-6/scratch`` and ``OS`` the ``-o`` options for its
five stamps::

    git ls-files | xargs -d '\n' touch -h -d '2026-12-20 00:00:00 UTC'
    make $O $T flat-timing FLAT_DIR=$PWD/build/cross-boundary-6/flat
    make $O $T targets-way
    make $O $T targets-slice
    python3 scripts/check_latency_table.py --table build/emt_way/clock_latency.csv \
        --flat-dir build/cross-boundary-6/flat --bound 2.0
    awk -F, -v OFS=, '$1 == "key_q[42]$_SDFF_PP0_/CLK" { $4 += 3 } 1' build/emt_way/clock_latency.csv \
        >build/cross-boundary-6/latency_shifted.csv
    python3 scripts/check_latency_table.py --table build/cross-boundary-6/latency_shifted.csv \
        --flat-dir build/cross-boundary-6/flat --bound 2.0
    python3 scripts/clock_summary.py --flat-dir build/cross-boundary-6/flat --table build/emt_way/clock_latency.csv

    cp -a build/emt_slice $SCRATCH
    printf 'write_verilog $::env(RESULTS_DIR)/5_1_before_recovery.v\nsource %s\nwrite_verilog $::env(RESULTS_DIR)/5_1_after_recovery.v\n' \
        $PWD/flow/recover.tcl >$SCRATCH/recover_wrap.tcl
    ln -s $PWD/flow/route_overflow.tcl $SCRATCH/route_overflow.tcl
    make $O $OS $T global-route-slice SLICE_BUILD=$SCRATCH RECOVER_TCL=$SCRATCH/recover_wrap.tcl \
        -W $PWD/flow/slice/route_check.tcl
    python3 scripts/boundary_cells.py --netlist build/emt_slice/results/asap7/emt_slice/base/6_final.v \
        --way-netlist build/emt_way/flow/results/asap7/emt_way/base/6_final.v \
        --compare $SCRATCH/results/asap7/emt_slice/base/5_1_before_recovery.v \
        --compare $SCRATCH/results/asap7/emt_slice/base/5_1_after_recovery.v
    cp build/emt_slice/results/asap7/emt_slice/base/6_final.v build/cross-boundary-6/way1_outputs_open.v
    python3 tests/faults/way_outputs_open.py build/cross-boundary-6/way1_outputs_open.v \
        build/emt_way/flow/results/asap7/emt_way/base/6_final.v u_way1
    python3 scripts/boundary_cells.py --netlist build/cross-boundary-6/way1_outputs_open.v \
        --way-netlist build/emt_way/flow/results/asap7/emt_way/base/6_final.v

Note that ``tests/faults/way_outputs_open.py`` rewrites the netlist that it
is given. Its first call here was given the build's own ``6_final.v``,
which was then copied back from the release build (same size and date,
and the same trace as before), so the fault now runs on a copy. Flat
timing took 29 s for both modes at both corners on three threads, the
scratch global route 50 s, and each check script a few seconds.

What moved
----------

The flat runs sum up as follows::

    flat func slow: setup 22.6 ps, hold 23.9 ps, insertion 496.1 ps (u_overflow_bank.gen_entry[4].stored_result[12]$_SDFF_PP0_/CLK), cross-boundary skew 36.2 ps over 8408 paths
    flat func fast: setup 237.9 ps, hold 9.1 ps, insertion 268.7 ps (u_way2/u_hit_map.g_bank[4].bank_hits[4]$_SDFFE_PP0P_/CLK), cross-boundary skew 20.8 ps over 8408 paths
    cross_skew_ps 36.2 u_reg_port.u_core_reset_sync.stage2$_DFF_PN0_/CLK -> u_way1/answer_at[2]$_SDFF_PP0_/CLK

Both corners still time 8,408 paths across the boundary, no driven net lacks
its extracted wires, and no boundary path comes within 10 ps of failing.
Flat setup at SS fell from 40.1 to 22.6 ps, 2.6 ps above the grade's 20 ps
floor. It is now set inside ``u_way0``, at the write enable of slot 1's
memory, whose clock leads the mean of the partition's flops by 42.8 ps at
SS, the most of the four (``make targets-way``). The partition's own final
timing gives 25.7 ps on the same endpoint. The worst hold at FF, 9.1 ps, is
the scan input of ``u_merge.in_data[49]``. Neither path crosses the
boundary.

The partition's tree is now sized by load, and in flat timing its port
registers arrive about 263 ps after its clock pin at SS, against about
291 ps on release 1.6. The tree step aimed the top's registers 26.6 ps
earlier accordingly. Its delay line kept six buffers, which first landed
4.8 ps short of the aim, and after the branch's leaves were built it
reports 16.7 ps past it (20.0 ps on release 1.6). The step's
report gives, for release 1.8 and then release 1.6::

    partition aim: top registers at 458.0 ps (slow) and 255.2 ps (fast)
    top registers: 474.7 ps (slow) and 254.6 ps (fast), delay line of 6

    partition aim: top registers at 484.6 ps (slow) and 268.3 ps (fast)
    top registers: 504.6 ps (slow) and 271.4 ps (fast), delay line of 6

In flat timing the top's launching registers arrive 2.1 to 4.9 ps ahead
of the copies' port registers at SS (10.3 to 13.9 ps after them on release
1.6), and the merge's capturing registers between 2.5 ps ahead and 5.5 ps
after them (18.2 to 22.3 ps ahead). Why the step's report puts the top's
registers 13.7 ps later than the flat mean of the launching registers was
not traced. The skew across the boundary fell from 38.1 to 36.2 ps at SS
and from 30.6 to 20.8 ps at FF. Its widest path at SS starts at the core
reset's synchronizer, whose clock arrives at 483.2 ps, and without the
reset it is 35.6 ps, from ``u_way1/evt_fence`` into the merge.

The insertion delay fell from 554.3 to 496.1 ps at SS, 98.9 ps inside the
595 ps limit. The latest clock pin is now a register of the overflow bank,
and the register files' gated pins spread from 390.1 to 451.9 ps. The park
queue's read clocks (``rclk``) arrive at 451.6 and 451.8 ps at SS, 34.1 to
44.4 ps ahead of the queue's own 280 flops (485.9 to 496.0 ps), where on
release 1.6 they arrived 25.3 to 33.6 ps after them. They now lie inside
the window of 0 to 70 ps at SS. Against the 52 flops that launch into the
read inputs of each file, traced in the netlist, they lead by 28.0 to
35.0 ps (the tree step's estimate was 23.2 and 24.0 ps over the mean).

Results by copy
---------------

Each row gives the worst slack over the paths between the top's registers
and the copy in each direction, the widest clock skew of those paths in
``cross_skew.rpt``, and the hold cells whose output reaches one of the
copy's pins past buffers and inverters.

.. list-table:: Boundary of each copy (ps), releases 1.6 (``cross-boundary-5``) and 1.8
   :header-rows: 1

   * - Copy, release
     - Setup into, SS
     - Setup out of, SS
     - Hold into, FF
     - Hold out of, FF
     - Widest skew, SS
     - Widest skew, FF
     - Hold cells at its pins
   * - ``u_way0``, 1.6
     - 84.2
     - 313.7
     - 49.8
     - 77.3
     - 35.5
     - 26.7
     - 5 on ``scan_in``
   * - ``u_way0``, 1.8
     - 53.8
     - 297.9
     - 60.4
     - 63.0
     - 34.7
     - 20.2
     - 7 on ``scan_en``, 3 on ``scan_in``
   * - ``u_way1``, 1.6
     - 118.9
     - 196.6
     - 45.5
     - 76.7
     - 33.2
     - 25.2
     - 5 on ``scan_in``
   * - ``u_way1``, 1.8
     - 123.4
     - 255.0
     - 39.7
     - 73.8
     - 36.2
     - 19.6
     - 5 on ``scan_en``, 3 on ``scan_in``
   * - ``u_way2``, 1.6
     - 82.5
     - 275.6
     - 74.6
     - 67.4
     - 38.0
     - 28.1
     - 0
   * - ``u_way2``, 1.8
     - 90.0
     - 232.2
     - 71.4
     - 66.0
     - 33.8
     - 20.8
     - 3 on ``scan_en``
   * - ``u_way3``, 1.6
     - 86.3
     - 309.6
     - 44.6
     - 48.8
     - 38.1
     - 30.6
     - 0
   * - ``u_way3``, 1.8
     - 89.5
     - 329.8
     - 38.7
     - 60.2
     - 34.9
     - 20.0
     - 3 on ``scan_en``

The core reset sets the worst setup into ``u_way0`` and ``u_way1`` at SS,
now 53.8 ps into ``u_way0``, 28.7 ps below release 1.6's worst (82.5 ps
into ``u_way2``). Into ``u_way2`` and ``u_way3`` the key stage's
``upd_op[1]`` into the copies' input clock gate is worst. Why setup on the
reset fell was not traced. Hold into the copies at FF stays at 38.7 ps or
more, on the update buses, and hold out of them has its worst, 60.2 ps, on
the results of ``u_way3``::

    u_way0  setup      53.8  u_reg_port.u_core_reset_sync.stage2$_DFF_PN0_/QN -> u_way0/u_hit_map.g_bank[13].bank_hits[60]$_SDFFE_PP0P_/D (other in)
    u_way1  hold       39.7  u_key_stage.upd_inject[0]$_SDFF_PP0_/QN -> u_way1/inject_q[0]$_SDFF_PP0_/D (other in)
    u_way3  hold       38.7  u_key_stage.upd_result[23]$_SDFF_PP0_/QN -> u_way3/result_q[23]$_SDFF_PP0_/D (other in)

Clock arrival
-------------

Each copy still has 184 port registers, and the top keeps 213 launching and
51 capturing registers for every copy. The arms reach the copies' clock pins
within 2.8 ps of one another at SS and 1.8 ps at FF (3.7 and 2.9 ps on
release 1.6), with ``u_way2`` the latest. They deliver 13.2 to 13.4 ps of
transition at SS and 7.0 to 7.2 ps at FF.

.. list-table:: Late clock arrival (ps), mean over the registers, release 1.8
   :header-rows: 1

   * - Copy
     - Clock pin, SS
     - Port registers, SS
     - Launching, SS
     - Capturing, SS
     - Clock pin, FF
     - Port registers, FF
     - Launching, FF
     - Capturing, FF
   * - ``u_way0``
     - 201.5
     - 464.7
     - 461.1
     - 470.2
     - 109.9
     - 253.7
     - 244.1
     - 248.4
   * - ``u_way1``
     - 200.0
     - 463.1
     - 461.0
     - 460.6
     - 109.4
     - 253.2
     - 244.1
     - 242.1
   * - ``u_way2``
     - 202.9
     - 465.9
     - 461.0
     - 469.5
     - 111.2
     - 254.9
     - 244.1
     - 247.9
   * - ``u_way3``
     - 201.7
     - 464.8
     - 461.0
     - 467.1
     - 110.2
     - 254.0
     - 244.1
     - 246.9

``scripts/clock_summary.py`` gives, on the same flat files::

    core_clk pin to the key and result registers: 422.1, 489.7; 223.1, 260.4; mean 456.4 and 242.8 over 116 pins
    core_clk pin to any flop or memory clock pin: 360.1, 496.1; 195.1, 268.7; mean 432.1 and 234.7 over 15639 pins
    core_clk pin to the register files' gated clock pins: 390.1, 451.9; 203.4, 236.2; mean 421.5 and 220.2 over 6 pins
    core_clk pin to each partition clock pin: 176.0, 202.9; 96.2, 111.2
    partition clock pin to its flops: 209.4, 278.3; 112.2, 157.3
    partition clock pin to its memory clock pins: 184.3, 230.8; 104.7, 134.6

The mean over the 121 register port registers in the top's clock latency
table (midway between early and late) is 174.8 ps at SS and 89.7 ps at FF.

Under the script's 20 ps arm growth, hold into ``u_way3`` at FF is still the
first check to go, now with 17.7 ps left (23.6 ps on release 1.6). At SS
setup into ``u_way0`` goes first, with 72.8 ps left.

The far copy is still ``u_way1``. Its memory edge (E1 to E2) keeps 25.7 ps
at SS, and the overflow search in the top 26.7 ps, on a path from
``key_value[43]`` into ``u_overflow_bank.data[30]`` that passes one hold
cell worth 40.9 ps. The leg needs no spare stage:

.. list-table:: Worst setup slack at SS (ps) on the far leg of ``u_way1``
   :header-rows: 1

   * - Stage boundary
     - Release 1.6
     - Release 1.8
   * - E0 to E1, broadcast into the copy
     - 155.5
     - 140.9
   * - E0 to E1, overflow search in the top
     - 48.8
     - 26.7
   * - E1 to E2, memory edge
     - 47.9
     - 25.7
   * - E6 to E7, return to the merge
     - 196.6
     - 255.0
   * - E7 to E8, merge of all sources
     - 70.9
     - 77.7

Cells between the copies and the top's registers
------------------------------------------------

The flat report finds no hold cell among the 2,137 top buffers and inverters
(172.6 um2) between the top's registers and the copies. The top's hold
repair as a whole takes 716 cells, 1.65% of its 3,390.4 um2, where release
1.6's took 1,438 (3.18%). All 716 are already in the netlist written before
the recovery step. By the unit they feed they go to ``u_reg_port`` (300),
``u_overflow_bank`` (122), unconnected nets (111), ``reg_rdata`` (76) and
``u_park_queue`` (43).

``scripts/boundary_cells.py`` finds 2,835 cells between the copies' kept
pins and the top's registers, 424 of them registers, and by copy 1,031,
1,384, 1,507 and 1,401. Hold cells reach a partition input 24 times by
copy, 15 distinct cells: six on ``scan_in`` of ``u_way0`` and ``u_way1``
and nine on ``scan_en``, three of which reach all four copies. Release
1.6's top had none on ``scan_en``. The top's layout has bounded
``scan_en`` from its pin since release 1.7 (run ``emt_slice-route-13``),
and whether these cells come from that bound was not traced. None reaches
the key or update buses or ``core_rst_n``::

    hold at u_way0/scan_en: hold3182 hold3183 hold3188 hold3189 hold3190 hold3239 hold8551
    hold at u_way1/scan_in[0]: hold3465
    hold cells at the copies' inputs: 24 of the top's 716
    reset: 12 cells, RVT 7, LVT 2, SLVT 3

The core reset leaves the synchronizer through three inverters common to
all copies and then two or three buffers to each. ``u_way2`` and ``u_way3``
share all three of theirs.

Given a copy of the top's netlist with the outputs of ``u_way1`` cut, the
script failed as it must, with exit 1::

    fault: 10 output ports of u_way1 left open in build/cross-boundary-6/way1_outputs_open.v
    boundary cells: FAIL u_way1's kept outputs meet no top register

The scratch global route gave a database equal to the build's
``5_1_grt.odb`` (MD5 ``9bd392eb``) and the same ``5_1_grt.def``. Its log
gives the held cells and the one endpoint that the recovery leaves under
its bound without touching it::

    [INFO FLW-0969] Held 2528 cells in the cones of 63 endpoints under the setup floor.
    [INFO FLW-0962] Held for the recovery: 478 clock cells, 1940 port cells, 7568 cells of kept groups, 11952 in all.
    [INFO FLW-0968] 1 endpoints untouched by the recovery end under their bound, worst: u_key_stage.u_fields_gate.u_icg/ENA 17.91 ps (bound 19.35 ps).

Against the netlists written just before and after the recovery step, none
of the 2,835 cells changed master, none was removed and none was added, and
the same holds for the 5,227 cells in the fan-in of the overflow bank. The
step's closing hold repair added no cell anywhere in the top.

.. list-table:: Cells between the copies' pins and the top's registers by threshold, ``core_rst_n`` included
   :header-rows: 1

   * - Release
     - Cells
     - RVT
     - LVT
     - SLVT
   * - 1.6 (``emt_slice-route-12``)
     - 2,954
     - 2,389
     - 292
     - 273
   * - 1.8 (``emt_slice-route-14``)
     - 2,835
     - 2,281
     - 298
     - 256

Latency table against flat timing
---------------------------------

The check script was run directly with the arguments of ``make
latency-check``, which would run flat timing again into the build's own
folder. It passed with exit 0, the eight copy corners lying within -0.3 to
+0.4 ps::

    PASS slow u_way2: flat less table within -0.3 ps (at u_way2/bucket_q[0]$_SDFF_PP0_/CLK), bound 2.0
    PASS fast u_way0: flat less table within +0.4 ps (at u_way0/evt_fence$_SDFF_PP0_/CLK), bound 2.0
    latency table: agrees with flat timing

With 3 ps added to the late SS arrival of ``key_q[42]`` it failed the four
SS corners, as it must, with exit 1::

    FAIL slow u_way1: flat less table within -3.1 ps (at u_way1/key_q[42]$_SDFF_PP0_/CLK), bound 2.0
    latency table: 4 of 8 partition corners beyond the bound

Targets
-------

``make targets-way`` met all its targets (insertion 278.3 ps, flop skew
29.3 and 23.1 ps at SS and FF, memory clock lead 26.5 to 42.8 ps at SS and
8.2 to 20.5 ps at FF, hold buffers 1.5%, SLVT 12.4%). ``make
targets-slice`` met 21 of 21 (hold buffers of the top 1.7% and SLVT 3.8%
by its own count, scan_en tree of 16 levels with at most 20 loads a net,
partition clock pins within 2.8 and 1.8 ps).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (``cross-boundary-5``)
     - Release 1.8 (``cross-boundary-6``)
   * - Flat setup at SS, hold at FF
     - 40.1, 11.4 ps
     - 22.6, 9.1 ps
   * - Worst flat setup and hold endpoints
     - ``scan_out[10]``, ``job_buckets[15]`` scan input
     - ``u_way0`` slot 1 memory ``we_in``, ``in_data[49]`` scan input
   * - Insertion delay at SS
     - 554.3 ps (register file gated pin)
     - 496.1 ps (overflow bank register)
   * - Skew across the boundary, SS and FF
     - 38.1, 30.6 ps
     - 36.2, 20.8 ps
   * - Arm spread at SS and FF
     - 3.7, 2.9 ps
     - 2.8, 1.8 ps
   * - Partition clock pins at SS, late
     - 200.9 to 204.5 ps
     - 200.0 to 202.9 ps
   * - Top registers past the tree step's aim at SS
     - 20.0 ps
     - 16.7 ps
   * - Launching less port registers at SS
     - +10.3 to +13.9 ps
     - -4.9 to -2.1 ps
   * - Capturing less port registers at SS
     - -22.3 to -18.2 ps
     - -2.5 to +5.5 ps
   * - Park queue read clocks against the queue's flops at SS
     - 25.3 to 33.6 ps after
     - 34.1 to 44.4 ps ahead
   * - Worst setup into the copies at SS
     - 82.5 ps (``u_way2``, core reset)
     - 53.8 ps (``u_way0``, core reset)
   * - Worst setup out of the copies at SS
     - 196.6 ps (``u_way1``)
     - 232.2 ps (``u_way2``)
   * - Worst hold into the copies at FF
     - 44.6 ps (``u_way3``, update bus)
     - 38.7 ps (``u_way3``, update bus)
   * - Worst hold out of the copies at FF
     - 48.8 ps (``u_way3``)
     - 60.2 ps (``u_way3``)
   * - Left after a 20 ps longer arm
     - 23.6 ps (hold into ``u_way3``)
     - 17.7 ps (hold into ``u_way3``)
   * - Hold cells at the partition inputs, by netlist
     - 10, all on ``scan_in``
     - 24 by copy (15 distinct), 6 on ``scan_in`` and 18 on ``scan_en``
   * - Hold cells of the top
     - 1,438 (3.18%)
     - 716 (1.65%)
   * - Cells between the copies' pins and the top's registers
     - 2,954
     - 2,835
   * - Cells on the core reset to the copies
     - 10
     - 12
   * - Boundary cells changed by the recovery step
     - 0 of 2,954, none added
     - 0 of 2,835, none added
   * - Latency table less flat timing, worst copy corner
     - +0.5 ps
     - +0.4 ps

Not measured
------------

- The comparison of the 424 boundary registers' names and masters with the
  earlier top was not repeated, because no build folder of release 1.6 is
  left on the machine.
- The shift mode. The same run wrote its flat files (setup 633.8 ps at SS,
  hold 9.1 ps at FF), but only their summaries were read, through ``make
  targets-slice``.
- The failing cases of the cross-boundary report (``make
  cross-boundary-case`` and the two cut cases) were not run on this top.
- Why the step's report and flat timing place the top's registers 13.7 ps
  apart, why setup on the core reset fell, and why the far leg's memory
  edge and overflow search each lost about 22 ps were not traced.
- The launching flops of the park queue's files were traced with a scratch
  script, kept outside the tree, and the read clocks were set against the
  queue's flops from the flat latency table.
- The top's hand-off views were not in the copy, so their stamp of the
  partition's views was neither checked nor needed.
