Timing across the partition boundary, 1.3 GHz grade, third run
==============================================================

The exact-match slice ``emt_slice`` drives four copies of the hardened
partition ``emt_way`` from its key stage and collects their answers in the
merge. This record repeats ``cross-boundary-1300-2`` on the 1.3 GHz grade's
layouts of release 1.8: the top with routed DEF SHA-256 ``e2375b58`` (run
``emt_slice-1300-route-11``) and the partition with DEF ``af71d0d8`` (run
``emt_way-1300-route-7``). Release 1.8 leaves the partition's tree root
where its branches balance and drives it from a buffer beside the clock
pin, keeps the buffer that took the loads of an earlier removal in the
power recovery, holds the top's lookup inputs 10 ps more, and lays out the
top again on the new partition. ``cross-boundary-1300-2`` was made on
release 1.6's grade top of run ``emt_slice-1300-route-9`` (DEF
``7b16ded7``) with the partition of run ``emt_way-1300-route-5`` (DEF
``dfc8bd03``), and its figures are the "before" column below. Release
1.7's layouts were never measured this way.

Both layouts were read in a copy of the release build, made from a clean
clone of commit ``ab4deb8``, in a worktree at the same commit. No layout
was built again. The tracked files were dated back to before the build's
first file, and each of the eight content stamps of the grade (the
partition's synthesis, layout and latency inputs, the top's four view
stamps and its grade stamp) was computed again and found equal to the
stamp in the build. With these stamps held by ``-o``, ``make -n`` showed no
step to run, the partition's hand-off netlist and typical view included.
The DEF digests were checked before and after the runs.

Flat timing was run again into a folder of its own, and every timing figure
below comes from its files. They equal byte for byte those that ``make
GRADE=1300 targets-slice`` wrote into the copy's ``build/grade_1300/flat``
and those of the release build's own sign-off. The earlier record read its
old figures from release 1.5's grade build; no build of release 1.6 is left
on the machine, so the "before" figures are those of
``cross-boundary-1300-2`` as written.

Commands
--------

From the worktree's root, with ``STAMPS`` the ``-o`` options for the eight
stamps, ``T`` the thread settings ``LAYOUT_THREADS=3 SLICE_THREADS=3
FLOW_THREADS=3``, ``SCRATCH`` a copy of the grade top's build folder in
``build/cross-boundary-1300-3/scratch`` and ``SCRATCH_STAMPS`` the ``-o``
options for its five stamps::

    git ls-files | xargs -d '\n' touch -h -d '2026-12-20 00:00:00 UTC'
    make GRADE=1300 $STAMPS $T flat-timing FLAT_DIR=$PWD/build/cross-boundary-1300-3/flat
    make GRADE=1300 $STAMPS $T targets-way
    make GRADE=1300 $STAMPS $T targets-slice
    python3 scripts/check_latency_table.py --table build/grade_1300/emt_way/clock_latency.csv \
        --flat-dir build/cross-boundary-1300-3/flat --bound 2.0
    awk -F, -v OFS=, '$1 == "key_q[42]$_SDFF_PP0_/CLK" { $4 += 3 } 1' build/grade_1300/emt_way/clock_latency.csv \
        >build/cross-boundary-1300-3/latency_shifted.csv
    python3 scripts/check_latency_table.py --table build/cross-boundary-1300-3/latency_shifted.csv \
        --flat-dir build/cross-boundary-1300-3/flat --bound 2.0
    python3 scripts/clock_summary.py --flat-dir build/cross-boundary-1300-3/flat \
        --table build/grade_1300/emt_way/clock_latency.csv

    cp -a build/grade_1300/emt_slice $SCRATCH
    printf 'write_verilog $::env(RESULTS_DIR)/5_1_before_recovery.v\nsource %s\nwrite_verilog $::env(RESULTS_DIR)/5_1_after_recovery.v\n' \
        $PWD/flow/recover.tcl >$SCRATCH/recover_wrap.tcl
    ln -s $PWD/flow/route_overflow.tcl $SCRATCH/route_overflow.tcl
    make GRADE=1300 $STAMPS $SCRATCH_STAMPS $T SLICE_BUILD=$SCRATCH RECOVER_TCL=$SCRATCH/recover_wrap.tcl \
        -W $PWD/flow/slice/route_check.tcl global-route-slice
    python3 scripts/boundary_cells.py --netlist build/grade_1300/emt_slice/results/asap7/emt_slice/base/6_final.v \
        --way-netlist build/grade_1300/emt_way/flow/results/asap7/emt_way/base/6_final.v \
        --compare $SCRATCH/results/asap7/emt_slice/base/5_1_before_recovery.v \
        --compare $SCRATCH/results/asap7/emt_slice/base/5_1_after_recovery.v
    cp build/grade_1300/emt_slice/results/asap7/emt_slice/base/6_final.v build/cross-boundary-1300-3/way1_outputs_open.v
    python3 tests/faults/way_outputs_open.py build/cross-boundary-1300-3/way1_outputs_open.v \
        build/grade_1300/emt_way/flow/results/asap7/emt_way/base/6_final.v u_way1
    python3 scripts/boundary_cells.py --netlist build/cross-boundary-1300-3/way1_outputs_open.v \
        --way-netlist build/grade_1300/emt_way/flow/results/asap7/emt_way/base/6_final.v

Flat timing took 34 s for both modes at both corners on three threads, the
scratch global route 64 s, and each check script a few seconds. With the
link to ``route_overflow.tcl`` beside the wrapped recovery, the scratch
global route ran to its end this time. The fault script rewrites the
netlist that it is given, so it runs on a copy (see ``cross-boundary-6``).

What changed since release 1.6
------------------------------

The flat runs sum up as follows::

    flat func slow: setup 13.0 ps, hold 28.8 ps, insertion 552.4 ps (u_overflow_bank.gen_entry[4].stored_result[5]$_SDFF_PP0_/CLK), cross-boundary skew 46.2 ps over 8408 paths
    flat func fast: setup 219.1 ps, hold 8.0 ps, insertion 286.4 ps (u_overflow_bank.gen_entry[4].stored_result[5]$_SDFF_PP0_/CLK), cross-boundary skew 19.5 ps over 8408 paths
    cross_skew_ps 46.2 u_reg_port.u_core_reset_sync.stage2$_DFF_PN0_/CLK -> u_way1/bucket_at[22]$_SDFF_PP0_/CLK

Both corners time 8,408 paths across the boundary, and no driven net lacks
its extracted wires. The worst setup at SS, 13.0 ps, 3.0 ps above the
grade's 10 ps floor, is the chip enable of slot 3's memory in ``u_way3`` and
in ``u_way0``. That memory's clock leads the mean of the partition's flops
by 21.9 ps at SS, the most of the four (``make targets-way``), and the
partition's own final timing gives 15.1 ps at its worst. The worst hold at
FF, 8.0 ps, is the scan input of ``u_reg_port.u_cmd_fifo.head[44]``. None of
these is across the boundary.

The top's own clock branch still lands past its aim, by less. On this top
the aim was 494.9 ps at SS, and the delay line of seven stages first landed
the registers at 490.5 ps, 4.4 ps short of it. The step's last report,
after the branch's leaves and gates were hung on it, puts them at 530.3 ps,
35.4 ps past the aim (45.9 ps on release 1.6), and the summary report
``4_slice_clock.rpt`` at 528.1 ps. The leaves and gates add 39.8 ps
(42.5 ps on release 1.6). The tree log gives, for release 1.8 and then
release 1.6::

    [INFO FLW-0985] Delay line of 7 ending in BUFx12_ASAP7_75t_R: top registers at 490.5 and 266.5 ps.
    [INFO FLW-0985] Delay line of 7 ending in BUFx16f_ASAP7_75t_R: top registers at 530.3 and 285.6 ps.

    [INFO FLW-0985] Delay line of 7 ending in BUFx12_ASAP7_75t_R: top registers at 505.8 and 274.2 ps.
    [INFO FLW-0985] Delay line of 7 ending in BUFx16f_ASAP7_75t_R: top registers at 548.3 and 297.0 ps.

In flat timing the arms reach the copies' clock pins at 203.0 to 204.6 ps
at SS, and the key and result registers arrive 21.1 ps earlier on average
than on release 1.6 (503.6 against 524.7 ps at SS). The top's launching
registers arrive 14.6 to 16.2 ps after the copies' port registers at SS,
where they arrived 24.9 to 28.2 ps after them. The widest skew across the
boundary fell from 72.8 to 46.2 ps at SS. It is still on the core reset's
synchronizer, whose clock now arrives at 537.0 ps (562.8 ps on release
1.6). Without the reset it is 46.0 ps, from ``u_way2/evt_corrected`` into
the merge. At FF it fell from 28.2 to 19.5 ps.

The recovery step still leaves the top's cells between the partitions'
pins and the top's first registers as built. The top's global route log
gives::

    [INFO FLW-0969] Held 65 cells in the cones of 2 endpoints under the setup floor.
    [INFO FLW-0962] Held for the recovery: 441 clock cells, 1790 port cells, 7429 cells of kept groups, 9207 in all.

Results by copy
---------------

The table gives, for each copy, the worst slack over the paths between the
top's registers and the copy in each direction, the widest clock skew of
those paths in ``cross_skew.rpt``, and the hold repair cells whose output
reaches one of the copy's pins past buffers and inverters. No boundary path
of either top comes within 10 ps of failing.

.. list-table:: Boundary of each copy (ps), release 1.6 (``emt_slice-1300-route-9``) and release 1.8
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
     - 57.4
     - 279.3
     - 37.2
     - 58.6
     - 70.7
     - 26.9
     - 3 on ``scan_in[0]``
   * - ``u_way0``, 1.8
     - 132.4
     - 336.2
     - 43.2
     - 47.7
     - 44.4
     - 16.9
     - 13 on ``scan_en``
   * - ``u_way1``, 1.6
     - 58.7
     - 144.9
     - 65.4
     - 54.3
     - 72.8
     - 28.2
     - 2 on ``scan_in[0]``
   * - ``u_way1``, 1.8
     - 80.1
     - 175.9
     - 64.4
     - 66.3
     - 46.2
     - 19.5
     - 7 on ``scan_en``
   * - ``u_way2``, 1.6
     - 63.2
     - 270.0
     - 67.1
     - 54.4
     - 69.4
     - 27.5
     - 0
   * - ``u_way2``, 1.8
     - 94.7
     - 321.5
     - 60.7
     - 52.1
     - 46.0
     - 19.2
     - 6 on ``scan_en``
   * - ``u_way3``, 1.6
     - 62.5
     - 294.6
     - 54.5
     - 56.7
     - 70.0
     - 27.3
     - 0, 1 behind ``evt_corrected``
   * - ``u_way3``, 1.8
     - 95.4
     - 361.9
     - 59.6
     - 44.0
     - 44.2
     - 18.1
     - 6 on ``scan_en``

The core reset sets the worst setup into ``u_way0`` and ``u_way1`` at SS,
now 80.1 ps into ``u_way1``, 22.7 ps above release 1.6's worst (57.4 ps
into ``u_way0``). Into ``u_way2`` and ``u_way3`` the key stage's read
strobe into the copies' input clock gate is worst, with 94.7 and 95.4 ps.
Setup into the copies gained 21.4 to 75.0 ps and setup out of them 31.0 to
67.3 ps. Part of this comes from the clock, since the top's launching
registers now arrive 10 to 12 ps less late against the port registers and
its capturing registers about 27 ps later against them. The core reset into
``u_way0`` gained the most, 75.0 ps, and was not traced. Hold into the
copies at FF rose from 37.2 to 43.2 ps at its worst, into ``u_way0`` on
the update bus, and hold out of them fell from 54.3 to 44.0 ps, out of
``u_way3``. The closest paths are::

    u_way1  setup      80.1  u_reg_port.u_core_reset_sync.stage2$_DFF_PN0_/QN -> u_way1/hit_write_slots_e2[1]$_SDFF_PP0_/D (other in)
    u_way2  setup      94.7  u_key_stage.upd_op[1]$_SDFF_PP0_/QN -> u_way2/u_input_gate.u_icg/ENA (other in)
    u_way0  hold       43.2  u_key_stage.upd_key[14]$_SDFF_PP0_/QN -> u_way0/key_q[14]$_SDFF_PP0_/D (other in)
    u_way3  hold       44.0  u_way3/evt_fence$_SDFF_PP0_/QN -> u_merge.in_evt_fence[3]$_SDFF_PP0_/D (other out)

The widest skew at SS is 44.2 to 46.2 ps by copy, on the core reset into
``u_way0``, ``u_way1`` and ``u_way3`` and on ``evt_corrected`` out of
``u_way2``. At FF it lies between 16.9 and 19.5 ps.

Clock arrival
-------------

Each copy still has 184 port registers, and the top keeps 213 launching and
51 capturing registers for every copy. The arms reach the copies' clock
pins within 1.7 ps of one another at SS and 1.1 ps at FF (3.3 and 2.4 ps
on release 1.6), with ``u_way3`` the latest. They deliver 13.2 to 13.5 ps
of transition at SS and 7.0 to 7.2 ps at FF, against the 14 and 7 ps that
the latency table assumes.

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
     - 204.3
     - 497.8
     - 512.6
     - 498.4
     - 111.3
     - 267.5
     - 268.5
     - 264.1
   * - ``u_way1``
     - 203.0
     - 496.4
     - 512.6
     - 497.8
     - 110.5
     - 266.7
     - 268.5
     - 264.2
   * - ``u_way2``
     - 203.4
     - 496.8
     - 512.6
     - 498.4
     - 110.8
     - 266.9
     - 268.5
     - 263.3
   * - ``u_way3``
     - 204.6
     - 498.0
     - 512.6
     - 497.8
     - 111.7
     - 267.7
     - 268.5
     - 262.9

The launching registers spread from 492.6 to 540.0 ps at SS and the
capturing registers from 494.6 to 540.4 ps. The capturing registers now
arrive with the port registers at SS (0.2 ps before to 1.6 ps after them),
where they arrived 25.8 to 28.0 ps before them. At FF the launching
registers arrive 0.8 to 1.8 ps after the port registers (3.6 to 6.0 ps on
release 1.6) and the capturing registers 2.5 to 4.8 ps before them (25.8
to 28.5 ps).

The same flat files give, through ``scripts/clock_summary.py``, with
release 1.6's top (``cross-boundary-1300-2``) in the second line of each
pair::

    core_clk pin to the key and result registers: 466.1, 540.2; 244.5, 285.6; mean 503.6 and 265.3 over 116 pins
    core_clk pin to the key and result registers: 486.4, 564.1; 258.3, 300.4; mean 524.7 and 279.5 over 116 pins
    core_clk pin to any flop or memory clock pin: 414.2, 552.4; 220.6, 286.4; mean 473.6 and 252.8 over 15639 pins
    core_clk pin to any flop or memory clock pin: 413.1, 564.1; 214.5, 300.6; mean 479.6 and 260.7 over 15619 pins
    core_clk pin to each partition clock pin: 178.6, 204.6; 97.2, 111.7
    core_clk pin to each partition clock pin: 177.9, 205.5; 96.7, 112.5

The register files' gated pins spread from 432.9 to 514.7 ps at SS, the
partition's flops from 247.7 to 309.8 ps behind its clock pin and its
memory clock pins from 235.8 to 283.0 ps. The park queue's read clocks
arrive at 509.8 and 511.2 ps at SS, 23.6 to 35.5 ps ahead of the queue's
own 280 flops (534.8 to 545.4 ps).

Arm growth and the far leg
--------------------------

Under the script's 20 ps arm growth, measured in the same flat run, hold
into ``u_way0`` at FF is still the first check to go, now with 22.2 ps
left, against 16.2 ps on release 1.6's top. At SS setup into ``u_way1``
goes first, with 99.1 ps left::

    u_way0  measured  427.7              22.2               515.2              66.7
    First to fail: hold into u_way0, 22.2 ps left

The far copy is still ``u_way1``. Its memory edge is now the tightest
boundary of its leg, at 15.1 ps on the chip enable of slot 3, 15.6 ps less
than on release 1.6's layouts, and the result outputs follow with 17.9 ps.
The overflow search in the top keeps 41.3 ps. The leg still needs no spare
stage.

.. list-table:: Worst setup slack at SS (ps) on the far leg of ``u_way1``
   :header-rows: 1

   * - Stage boundary
     - Release 1.6
     - Release 1.8
   * - E0 to E1, broadcast into the copy
     - 113.8
     - 120.0
   * - E0 to E1, overflow search in the top
     - 38.6
     - 41.3
   * - E1 to E2, memory edge
     - 30.7
     - 15.1
   * - E6 to E7, return to the merge
     - 144.9
     - 175.9
   * - E7 to E8, merge of all sources
     - 48.2
     - 65.7
   * - E10 to the pins
     - 22.6
     - 17.9

Why the memory edge lost 15.6 ps was not traced. The partition's memories
lead their flops by 10.4 to 21.9 ps at SS, where release 1.6's led by 13.9
to 23.7 ps.

Register port staging
---------------------

The register port's staging registers (``key0`` to ``key2`` in
``u_reg_port.u_front``) capture ``reg_wdata`` directly, so their input
hold depends on where ``reg_clk`` reaches them against the port's mean,
from which the input budget counts. The mean over the 121 register port
registers in the top's clock latency table (``latency.csv``, midway
between early and late) is 158.3 ps at SS and 81.7 ps at FF (199.6 and
102.1 ps on release 1.6's top).

.. list-table:: ``reg_clk`` at the staging registers against the port's mean (ps), flat timing
   :header-rows: 1

   * - Group
     - Release 1.6, SS
     - Release 1.8, SS
     - Release 1.6, FF
     - Release 1.8, FF
   * - ``key0`` (32)
     - +53.5
     - +36.8
     - +24.2
     - +19.2
   * - ``key1`` (32)
     - +52.4
     - +41.4
     - +28.9
     - +21.1
   * - ``key2`` (16)
     - -10.4
     - +7.7
     - -4.6
     - +3.4

No input of a staging register is among the 20 worst hold endpoints of
``reg_clk`` at either corner. At FF these run from 9.1 ps, at the scan
input of ``key1[27]``, to 11.9 ps, all scan inputs of ``key1`` and
``reg_rdata`` outputs, so every staging register's D input keeps more than
11.9 ps. In the top's ``6_final.v`` the fan-in of the staging registers'
D inputs holds 64 hold cells, two on each ``reg_wdata`` bit, shared by the
three groups. This count was made with a scratch trace through the whole
cone, kept outside the tree, and it is not comparable with the earlier
record's per-group counts.

Hold cells on the buses
-----------------------

The flat report finds no hold repair cell among the 2,094 top buffers and
inverters (170.1 um2) between the top's registers and the copies (4 on
release 1.6's top). The top's hold repair as a whole takes 544 cells,
1.23% of its 3,338.1 um2 (1,580 and 3.50% on release 1.6's top), and all
544 are already in the netlist written before the recovery step. By the
unit they feed they go to ``u_reg_port`` (263), unconnected nets (89),
``u_park_queue`` (87), ``u_key_stage`` (41) and ``u_merge`` (20). The
overflow bank is not among these five, so it takes at most 20, where
release 1.6's top had 509 feeding it, and the trace below finds 3 hold
cells in the bank's fan-in.

Traced past buffers and inverters in the top's ``6_final.v``, hold cells
reach a partition input 32 times by copy, 16 distinct cells, all on
``scan_en``. None reaches ``scan_in[0]``, the key or update buses or
``core_rst_n``, and none sits behind an output of a copy. Release 1.6's top
had none on ``scan_en``. The top's layout has bounded ``scan_en`` from its
pin since release 1.7 (run ``emt_slice-1300-route-10``), and whether these
cells come from that bound was not traced::

    hold at u_way1/scan_en: hold10970 hold5357 hold5358 hold5742 hold5751 hold5850 hold5851
    hold at u_way2/scan_en: hold10970 hold5357 hold5358 hold5750 hold5850 hold5851
    hold cells at the copies' inputs: 32 of the top's 544

Cells left as built
-------------------

``scripts/boundary_cells.py`` finds 2,787 cells on release 1.8's top, 424
of them registers, and by copy 912, 1,415, 1,427 and 1,331, a cell that
serves several copies counting for each. The comparison of the registers'
names and masters with the earlier top was not repeated, because no build
of release 1.6 is left on the machine.

The scratch global route wrote a ``5_1_grt.odb`` (MD5 ``ee1cbf96``) and a
``5_1_grt.def`` (SHA-256 ``aad26865``) equal to the build's, with the same
recovery counts in its log, and both netlists around the recovery step. The
recovery step changed no cell on these paths and added none::

    against .../5_1_before_recovery.v: boundary same master 2787, master changed 0, removed 0, added 0
    against .../5_1_before_recovery.v: bank fan-in same master 5110, master changed 0, removed 0, added 0

The core reset's path from ``u_reg_port.u_core_reset_sync.stage2`` to the
copies' ``core_rst_n`` pins holds 8 cells, the synchronizer's last stage
included, against 11 on release 1.6's top. It leaves the synchronizer
through one inverter and one buffer common to all copies and then one or
two buffers to each. ``u_way2`` and ``u_way3`` share theirs. Four cells
are SLVT, two LVT and two RVT::

    reset to u_way1: 5 cells: _14860_(INVx2_ASAP7_75t_SL) load_slew2617(BUFx3_ASAP7_75t_R) rebuffer469(BUFx6f_ASAP7_75t_SL) rebuffer470(BUFx3_ASAP7_75t_L)
    reset: 8 cells, RVT 2, LVT 2, SLVT 4

Given a copy of the top's netlist with the outputs of ``u_way1`` cut, the
script failed as it must, with exit 1::

    boundary cells: FAIL u_way1's kept outputs meet no top register

.. list-table:: Cells between the copies' pins and the top's registers by threshold, ``core_rst_n`` included
   :header-rows: 1

   * - Top
     - Cells
     - RVT
     - LVT
     - SLVT
   * - Release 1.6 (``emt_slice-1300-route-9``)
     - 3,016
     - 2,268
     - 308
     - 440
   * - Release 1.8 (``emt_slice-1300-route-11``)
     - 2,787
     - 2,129
     - 231
     - 427

Latency table against flat timing
---------------------------------

The check script passed with exit 0 on the grade's table::

    latency table: 186 port registers and 4 memory clock pins of 2906 sinks
    PASS slow u_way2: flat less table within -0.3 ps (at u_way2/bucket_q[5]$_SDFF_PP0_/CLK), bound 2.0
    PASS fast u_way0: flat less table within +0.4 ps (at u_way0/bucket_q[7]$_SDFF_PP0_/CLK), bound 2.0
    latency table: agrees with flat timing

The eight copy corners lie within -0.3 to +0.4 ps. Given a copy of the
table with 3 ps added to the late SS arrival of ``key_q[42]``, the script
failed the four SS corners, as it must, with exit 1::

    FAIL slow u_way2: flat less table within -3.1 ps (at u_way2/key_q[42]$_SDFF_PP0_/CLK), bound 2.0
    latency table: 4 of 8 partition corners beyond the bound

Targets
-------

``make GRADE=1300 targets-way`` met all its targets, the flop skew among
them (insertion 309.8 ps, flop skew 20.0 and 14.6 ps at SS and FF, memory
clock lead 10.4 to 21.9 ps at SS and 6.3 to 10.1 ps at FF, hold buffers
0.4%, SLVT 16.8%). ``make GRADE=1300 targets-slice`` met 21 of 21 (flat
setup 13.0 ps against the grade's 10 ps, hold buffers of the top 1.3% and
SLVT 9.0% by its own count, partition clock pins within 1.7 and 1.1 ps).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (``cross-boundary-1300-2``)
     - Release 1.8 (``cross-boundary-1300-3``)
   * - Flat setup at SS, hold at FF
     - 22.6, 11.0 ps
     - 13.0, 8.0 ps
   * - Worst flat setup and hold endpoints
     - ``res_data[18]`` output, ``held_data[19]`` scan input
     - slot 3 memory ``ce_in`` in ``u_way3`` and ``u_way0``, ``u_cmd_fifo.head[44]`` scan input
   * - Insertion delay at SS
     - 564.1 ps
     - 552.4 ps
   * - Skew across the boundary, SS and FF
     - 72.8, 28.2 ps
     - 46.2, 19.5 ps
   * - Arm spread at SS and FF
     - 3.3, 2.4 ps
     - 1.7, 1.1 ps
   * - Top registers past their aim at SS, tree step
     - 45.9 ps
     - 35.4 ps
   * - Launching less port registers at SS
     - +24.9 to +28.2 ps
     - +14.6 to +16.2 ps
   * - Worst setup into the copies at SS
     - 57.4 ps (``u_way0``, core reset)
     - 80.1 ps (``u_way1``, core reset)
   * - Worst setup out of the copies at SS
     - 144.9 ps (``u_way1``)
     - 175.9 ps (``u_way1``)
   * - Worst hold into the copies at FF
     - 37.2 ps (``u_way0``, update bus)
     - 43.2 ps (``u_way0``, update bus)
   * - Worst hold out of the copies at FF
     - 54.3 ps (``u_way1``)
     - 44.0 ps (``u_way3``)
   * - Endpoints within 10 ps
     - 0
     - 0
   * - Left after a 20 ps longer arm
     - 16.2 ps (hold into ``u_way0``)
     - 22.2 ps (hold into ``u_way0``)
   * - Overflow search and memory edge of the far leg at SS
     - 38.6, 30.7 ps
     - 41.3, 15.1 ps
   * - Hold cells between the top's registers and the copies
     - 4
     - 0
   * - Hold cells at the partition inputs, by netlist
     - 5, all on ``scan_in[0]``
     - 32 by copy (16 distinct), all on ``scan_en``
   * - Hold cells of the top
     - 1,580 (3.50%)
     - 544 (1.23%)
   * - Cells between the copies' pins and the top's registers
     - 3,016
     - 2,787
   * - Cells on the core reset to the copies
     - 11
     - 8
   * - Boundary cells changed by the recovery step
     - 0 of 3,016, none added
     - 0 of 2,787, none added
   * - Latency table less flat timing, worst copy corner
     - -0.2 to +0.4 ps
     - -0.3 to +0.4 ps

Not measured
------------

- The shift mode. The same run wrote its flat files (setup 579.0 ps at SS,
  hold 8.0 ps at FF), but only their summaries were read, through ``make
  targets-slice``.
- ``make latency-check`` was not run, because it runs flat timing again
  into the build's own folder. The check script was run with its
  arguments on this record's flat files.
- The failing cases of the cross-boundary report (``make
  cross-boundary-case`` and the two cut cases) were not run on this top.
- Why the top's branch still lands 35.4 ps past its aim, why the far leg's
  memory edge lost 15.6 ps, and where the 1,036 fewer hold cells of the top
  went were not traced.
- The staging registers' D-input hold slack was not read, because the flat
  reports list the worst endpoints only.
- The names of the boundary registers were not compared with release 1.6's
  top, for want of its build.
