Timing across the partition boundary, fifth run
===============================================

The exact-match slice ``emt_slice`` drives four copies of the hardened
partition ``emt_way`` from its key stage and collects their answers in the
merge. This record repeats ``cross-boundary-4`` on the 1.2 GHz grade's
layouts of release 1.6: the top with routed DEF SHA-256 ``0fc9af7b`` and the
partition with DEF ``1fcadfa2``. ``cross-boundary-4`` was made on release
1.5's top of run ``emt_slice-route-11`` (DEF ``eaa51727``) and partition of
run ``emt_way-route-4`` (DEF ``331737f8``). Release 1.6 laid out both levels
again because the corrected power recovery (specification, section Power
recovery) changes what the global route stage leaves, and the 1.2 GHz grade
now sets the macro halo to 10 um itself.

The layouts were read in a copy of the development build, whose routed DEFs
equal those of release 1.6's clean build, in a worktree of commit
``d3e130d``. No layout was built again. The tracked files were dated back to
before the build's first file. Every content stamp of both grades then came
out equal, except the top's stamp of the partition's timing views
(``way_views/views.sha256``), which still holds the views of an earlier
partition. It guards only the top's hand-off views, which no step below
reads, and it was left as it was. With the equal stamps held by ``-o``,
``make -n`` had nothing to build for the targets below.

Flat timing was run again into a folder of its own. Its reports, tables and
summaries equal the development build's byte for byte, and they give the
figures known for this top: setup 40.1 ps at SS, hold 11.4 ps at FF,
insertion 554.3 ps and skew across the levels 38.1 ps at SS. Release 1.5's
figures are those of ``cross-boundary-4``.

Commands
--------

From the worktree's root, with ``O`` holding ``-o`` and the path of every
equal stamp, ``SCRATCH`` a copy of ``build/emt_slice`` and ``OLD`` a build
folder of release 1.5 (``eaa51727``)::

    git ls-files | xargs -d '\n' touch -h -d '2026-12-24 18:00:00 UTC'
    make $O flat-timing FLAT_DIR=$PWD/build/cross-boundary-5/flat
    python3 scripts/check_latency_table.py --table build/emt_way/clock_latency.csv \
        --flat-dir build/cross-boundary-5/flat --bound 2.0
    awk -F, -v OFS=, '$1 == "key_q[42]$_SDFF_PP0_/CLK" { $4 += 3 } 1' build/emt_way/clock_latency.csv \
        >build/cross-boundary-5/latency_shifted.csv
    python3 scripts/check_latency_table.py --table build/cross-boundary-5/latency_shifted.csv \
        --flat-dir build/cross-boundary-5/flat --bound 2.0
    python3 scripts/clock_summary.py --flat-dir build/cross-boundary-5/flat --table build/emt_way/clock_latency.csv

    cp -a build/emt_slice $SCRATCH
    printf 'write_verilog $::env(RESULTS_DIR)/5_1_before_recovery.v\nsource %s\nwrite_verilog $::env(RESULTS_DIR)/5_1_after_recovery.v\n' \
        $PWD/flow/recover.tcl >$SCRATCH/recover_wrap.tcl
    ln -s $PWD/flow/route_overflow.tcl $SCRATCH/route_overflow.tcl
    make $O global-route-slice SLICE_BUILD=$SCRATCH RECOVER_TCL=$SCRATCH/recover_wrap.tcl \
        -W $PWD/flow/slice/route_check.tcl
    python3 scripts/boundary_cells.py --netlist build/emt_slice/results/asap7/emt_slice/base/6_final.v \
        --way-netlist build/emt_way/flow/results/asap7/emt_way/base/6_final.v \
        --compare $SCRATCH/results/asap7/emt_slice/base/5_1_before_recovery.v \
        --compare $SCRATCH/results/asap7/emt_slice/base/5_1_after_recovery.v \
        --compare $OLD/emt_slice/results/asap7/emt_slice/base/6_final.v

Note that the route check now sources ``route_overflow.tcl`` from the folder
of ``RECOVER_TCL``, so the wrapped recovery needs the link beside it. The
first scratch run lacked it and stopped after the recovery, with both
netlists written. Flat timing took 28 s for both modes at both corners with
four threads, the scratch global route 42 s, and the trace and each check
script under 3 s.

What moved
----------

The flat runs sum up as follows::

    flat func slow: setup 40.1 ps, hold 36.0 ps, insertion 554.3 ps (u_park_queue.u_ram.u_ram_low/rclk), cross-boundary skew 38.1 ps over 8408 paths
    flat func fast: setup 237.9 ps, hold 11.4 ps, insertion 284.4 ps (u_park_queue.u_ram.u_ram_low/rclk), cross-boundary skew 30.6 ps over 8408 paths
    cross_skew_ps 38.1 u_way3/res_bucket[5]$_SDFF_PP0_/CLK -> u_merge.in_bucket[29]$_SDFF_PP0_/CLK

Both corners still time 8,408 paths across the boundary, no driven net lacks
its extracted wires, and no boundary path comes within 10 ps of failing. The
worst setup of the top at SS is at the ``scan_out[10]`` port and the worst
hold at FF at the scan input of ``u_sequencer.job_buckets[15]``, as on
release 1.5. Neither crosses the boundary.

The skew across the boundary rose from 24.2 to 38.1 ps at SS, just under its
40 ps budget, and the cause is again the top's own branch. The arms now
reach the copies' clock pins about 10 ps earlier than on release 1.5's top
(200.9 to 204.5 ps late at SS, against 211.1 to 214.3 ps). The tree step
aimed the top's registers 12.4 ps earlier accordingly, but its delay line
kept six buffers and landed them 20.0 ps past the aim, where release 1.5's
landed 9.2 ps past. The step's report gives, for release 1.6 and then
release 1.5::

    partition aim: top registers at 484.6 ps (slow) and 268.3 ps (fast)
    top registers: 504.6 ps (slow) and 271.4 ps (fast), delay line of 6

    partition aim: top registers at 497.0 ps (slow) and 276.9 ps (fast)
    top registers: 506.2 ps (slow) and 273.1 ps (fast), delay line of 6

At SS the launching registers therefore arrive 10.3 to 13.9 ps after the
copies' port registers (3.6 to 6.8 ps on release 1.5), and the merge's
capturing registers 18.2 to 22.3 ps ahead of them (5.4 to 8.4 ps). Hold out
of the copies at FF fell accordingly, to 48.8 ps at worst, and setup out of
them at SS to 196.6 ps. Why the arms are earlier, and why the line search
kept six buffers when the aim moved by more than half a buffer, was not
traced.

The insertion delay rose from 532.8 to 554.3 ps at SS, 40.7 ps inside the
595 ps limit. The latest clock pin is now a register file's gated pin in the
park queue, and the register files' gated pins spread from 451.7 to
554.3 ps, where release 1.5's spread from 418.9 to 527.1 ps. The park
queue's read clocks (``rclk``) moved most. At SS they now arrive 25.3 to
33.6 ps after the queue's own flops (520.7 to 528.9 ps), where on release
1.5 they arrived 4.0 to 12.6 ps ahead of them. Flat timing meets setup and
hold with them, but the files' own paths were not looked at for this
record.

Results by copy
---------------

Each row gives the worst slack over the paths between the top's registers
and the copy in each direction, the widest clock skew of those paths in
``cross_skew.rpt``, and the hold cells whose output reaches one of the
copy's pins past buffers and inverters.

.. list-table:: Boundary of each copy (ps), releases 1.5 (``cross-boundary-4``) and 1.6
   :header-rows: 1

   * - Copy, release
     - Setup into, SS
     - Setup out of, SS
     - Hold into, FF
     - Hold out of, FF
     - Widest skew, SS
     - Widest skew, FF
     - Hold cells at its pins
   * - ``u_way0``, 1.5
     - 50.6
     - 268.1
     - 48.9
     - 76.6
     - 21.9
     - 19.9
     - 8 on ``scan_in``
   * - ``u_way0``, 1.6
     - 84.2
     - 313.7
     - 49.8
     - 77.3
     - 35.5
     - 26.7
     - 5 on ``scan_in``
   * - ``u_way1``, 1.5
     - 128.3
     - 206.6
     - 48.0
     - 82.3
     - 21.6
     - 21.1
     - 8 on ``scan_in``
   * - ``u_way1``, 1.6
     - 118.9
     - 196.6
     - 45.5
     - 76.7
     - 33.2
     - 25.2
     - 5 on ``scan_in``
   * - ``u_way2``, 1.5
     - 77.5
     - 313.6
     - 72.8
     - 75.9
     - 21.3
     - 20.7
     - 0
   * - ``u_way2``, 1.6
     - 82.5
     - 275.6
     - 74.6
     - 67.4
     - 38.0
     - 28.1
     - 0
   * - ``u_way3``, 1.5
     - 79.8
     - 318.8
     - 43.6
     - 57.9
     - 24.2
     - 22.6
     - 0
   * - ``u_way3``, 1.6
     - 86.3
     - 309.6
     - 44.6
     - 48.8
     - 38.1
     - 30.6
     - 0

The core reset still sets the worst setup into every copy at SS, and its
lowest figure rose from 50.6 ps (``u_way0``) to 82.5 ps (``u_way2``). The
reset now reaches the copies through 10 cells (6 RVT, 3 LVT, 1 SLVT) where
release 1.5 used 14. Why its setup rose was not traced. Hold into the copies at FF stays at 44.6 ps or
more, on the update buses, and hold out of them now has its worst, 48.8 ps,
on ``evt_fence`` of ``u_way3`` into the merge::

    u_way2  setup      82.5  u_reg_port.u_core_reset_sync.stage2$_DFF_PN0_/QN -> u_way2/u_hit_map.g_bank[13].bank_hits[13]$_SDFFE_PP0P_/D (other in)
    u_way3  hold       44.6  u_key_stage.upd_result[20]$_SDFF_PP0_/QN -> u_way3/result_q[20]$_SDFF_PP0_/D (other in)
    u_way3  hold       48.8  u_way3/evt_fence$_SDFF_PP0_/QN -> u_merge.in_evt_fence[3]$_SDFF_PP0_/D (other out)

Clock arrival
-------------

Each copy still has 184 port registers, and the top keeps 213 launching and
51 capturing registers for every copy. The arms reach the copies' clock pins
within 3.7 ps of one another at SS and 2.9 ps at FF (3.1 and 2.1 ps on
release 1.5), with ``u_way3`` the latest.

.. list-table:: Late clock arrival (ps), mean over the registers, release 1.6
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
     - 203.3
     - 494.3
     - 505.7
     - 473.9
     - 111.2
     - 269.1
     - 266.7
     - 250.5
   * - ``u_way1``
     - 201.1
     - 492.0
     - 505.7
     - 472.6
     - 110.4
     - 268.2
     - 266.7
     - 250.0
   * - ``u_way2``
     - 200.9
     - 491.8
     - 505.7
     - 473.6
     - 109.5
     - 267.4
     - 266.7
     - 248.4
   * - ``u_way3``
     - 204.5
     - 495.4
     - 505.7
     - 473.1
     - 112.4
     - 270.2
     - 266.7
     - 248.0

``scripts/clock_summary.py`` gives, on the same flat files::

    core_clk pin to the key and result registers: 451.2, 524.5; 237.3, 278.0; mean 487.1 and 259.0 over 116 pins
    core_clk pin to any flop or memory clock pin: 386.4, 554.3; 208.1, 284.4; mean 468.5 and 252.8 over 15619 pins
    core_clk pin to the register files' gated clock pins: 451.7, 554.3; 236.1, 284.4; mean 502.3 and 258.0 over 6 pins
    core_clk pin to each partition clock pin: 176.9, 204.5; 96.4, 112.4
    partition clock pin to its flops: 243.3, 307.8; 132.4, 166.9
    partition clock pin to its memory clock pins: 209.6, 258.2; 111.5, 135.2

Under the script's 20 ps arm growth, hold into ``u_way3`` at FF is still the
first check to go, with 23.6 ps left (22.6 ps on release 1.5). At SS setup
into ``u_way2`` goes first, with 101.5 ps left.

The far copy is still ``u_way1``. Its memory edge (E1 to E2) keeps 47.9 ps
at SS, and its leg needs no spare stage:

.. list-table:: Worst setup slack at SS (ps) on the far leg of ``u_way1``
   :header-rows: 1

   * - Stage boundary
     - Release 1.5
     - Release 1.6
   * - E0 to E1, broadcast into the copy
     - 152.9
     - 155.5
   * - E0 to E1, overflow search in the top
     - 37.6
     - 48.8
   * - E1 to E2, memory edge
     - 45.6
     - 47.9
   * - E6 to E7, return to the merge
     - 206.6
     - 196.6
   * - E7 to E8, merge of all sources
     - 68.1
     - 70.9

Cells between the copies and the top's registers
------------------------------------------------

The flat report finds no hold cell among the 2,242 top buffers and inverters
(185.3 um2) between the top's registers and the copies. The top's hold
repair as a whole takes 1,438 cells, 3.18% of its 3,412.9 um2, where release
1.5's took 992 (2.22%). All 1,438 are already in the netlist written before
the recovery step, so the rise comes from the stages before it. Which of
them added the cells was not traced. ``hold-bank-5`` gives their split by
group.

``scripts/boundary_cells.py`` finds 2,954 cells between the copies' kept
pins and the top's registers, 424 of them registers, and by copy 1,066,
1,421, 1,521 and 1,438. Ten hold cells reach a partition input, all on
``scan_in``, five on ``u_way0`` and five on ``u_way1``::

    hold at u_way0/scan_in[2]: hold3347 hold8881
    hold cells at the copies' inputs: 10 of the top's 1438
    reset: 10 cells, RVT 6, LVT 3, SLVT 1

Given a copy of the top's netlist with the outputs of ``u_way1`` cut
(``tests/faults/way_outputs_open.py``), the script failed as it must, with
exit 1::

    boundary cells: FAIL u_way1's kept outputs meet no top register

The scratch global route gave a database equal to the build's
``5_1_grt.odb`` (MD5 ``540d65b4``). Its log gives the held cells, now with
the cones of the endpoints that start under the setup floor, and the one
endpoint that the recovery leaves under its bound without touching it::

    [INFO FLW-0969] Held 1836 cells in the cones of 31 endpoints under the setup floor.
    [INFO FLW-0962] Held for the recovery: 562 clock cells, 1819 port cells, 7515 cells of kept groups, 11093 in all.
    [INFO FLW-0968] 1 endpoints untouched by the recovery end under their bound, worst: scan_out[12] 32.84 ps (bound 34.11 ps).

Against the netlists written just before and after the recovery step, none
of the 2,954 cells changed master, none was removed and none was added. The
step's closing hold repair added no cell anywhere in the top. The 424
registers keep release 1.5's names and masters. Their logic cannot be
matched by name, because synthesis named it differently.

.. list-table:: Cells between the copies' pins and the top's registers by threshold, ``core_rst_n`` included
   :header-rows: 1

   * - Release
     - Cells
     - RVT
     - LVT
     - SLVT
   * - 1.5 (``emt_slice-route-11``)
     - 3,001
     - 2,350
     - 349
     - 302
   * - 1.6
     - 2,954
     - 2,389
     - 292
     - 273

Latency table against flat timing
---------------------------------

The check script was run directly with the arguments of ``make
latency-check``, which would run flat timing again into the build's own
folder. It passed with exit 0, the eight copy corners lying within -0.1 to
+0.5 ps::

    PASS slow u_way1: flat less table within -0.1 ps (at u_way1/inject_q[0]$_SDFF_PP0_/CLK), bound 2.0
    PASS fast u_way0: flat less table within +0.5 ps (at u_way0/key_q[40]$_SDFF_PP0_/CLK), bound 2.0
    latency table: agrees with flat timing

With 3 ps added to the late SS arrival of ``key_q[42]`` it failed the four
SS corners, as it must, with exit 1::

    FAIL slow u_way1: flat less table within -2.9 ps (at u_way1/key_q[42]$_SDFF_PP0_/CLK), bound 2.0
    latency table: 4 of 8 partition corners beyond the bound

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (``cross-boundary-4``)
     - Release 1.6 (``cross-boundary-5``)
   * - Flat setup at SS, hold at FF
     - 37.5, 7.1 ps
     - 40.1, 11.4 ps
   * - Insertion delay at SS
     - 532.8 ps
     - 554.3 ps (register file gated pin)
   * - Skew across the boundary, SS and FF
     - 24.2, 22.6 ps
     - 38.1, 30.6 ps
   * - Arm spread at SS and FF
     - 3.1, 2.1 ps
     - 3.7, 2.9 ps
   * - Partition clock pins at SS, late
     - 211.1 to 214.3 ps
     - 200.9 to 204.5 ps
   * - Top registers past the tree step's aim at SS
     - 9.2 ps
     - 20.0 ps
   * - Launching less port registers at SS
     - +3.6 to +6.8 ps
     - +10.3 to +13.9 ps
   * - Capturing less port registers at SS
     - -8.4 to -5.4 ps
     - -22.3 to -18.2 ps
   * - Worst setup into the copies at SS
     - 50.6 ps (``u_way0``, core reset)
     - 82.5 ps (``u_way2``, core reset)
   * - Worst setup out of the copies at SS
     - 206.6 ps (``u_way1``)
     - 196.6 ps (``u_way1``)
   * - Worst hold into the copies at FF
     - 43.6 ps (``u_way3``, update bus)
     - 44.6 ps (``u_way3``, update bus)
   * - Worst hold out of the copies at FF
     - 57.9 ps (``u_way3``)
     - 48.8 ps (``u_way3``)
   * - Left after a 20 ps longer arm
     - 22.6 ps (hold into ``u_way3``)
     - 23.6 ps (hold into ``u_way3``)
   * - Hold cells at the partition inputs, by netlist
     - 16, all on ``scan_in``
     - 10, all on ``scan_in``
   * - Hold cells of the top
     - 992 (2.22%)
     - 1,438 (3.18%)
   * - Cells between the copies' pins and the top's registers
     - 3,001
     - 2,954
   * - Cells on the core reset to the copies
     - 14
     - 10
   * - Boundary cells changed by the recovery step
     - 0 of 3,001, none added
     - 0 of 2,954, none added
   * - Latency table less flat timing, worst copy corner
     - +0.6 ps
     - +0.5 ps

Not measured
------------

- The shift mode. The same run wrote its flat files (setup 596.3 ps at SS,
  hold 11.4 ps at FF), but they were not read for this record.
- The failing cases of the cross-boundary report (``make
  cross-boundary-case`` and the two cut cases) were not run on this top.
- Why the arms reach the copies about 10 ps earlier, why the delay line
  kept six buffers, why setup on the core reset rose, and which stage added
  the 446 further hold cells were not traced.
- The top's hand-off views were not written again, although their stamp of
  the partition's views is stale in this build folder.
