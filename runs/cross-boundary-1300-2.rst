Timing across the partition boundary, 1.3 GHz grade, second run
===============================================================

The exact-match slice ``emt_slice`` drives four copies of the hardened
partition ``emt_way`` from its key stage and collects their answers in the
merge. This record repeats ``cross-boundary-1300`` on the 1.3 GHz grade's
layouts of release 1.6. The top was laid out again for that release with a
reserved area for the clock root, which is opened to decap and fill before
detailed routing, and with the corrected power recovery, and the partition
changed through the same recovery. The top is the released one of run
``emt_slice-1300-route-9``, laid out again at commit ``8c16fd6`` with the
root area opened to fill, and the routed DEFs have SHA-256 ``7b16ded7``
(top) and ``dfc8bd03`` (partition). ``cross-boundary-1300`` was made on
release 1.5's grade top of run ``emt_slice-1300-route-3`` (DEF
``0fc747f3``) with the partition of run ``emt_way-1300-route-4b`` (DEF
``f3272a39``), and its figures are the "before" column below.

A first version of this record was made on the superseded top of run
``emt_slice-1300-route-8`` (DEF ``efdf7fa1``), whose arm middle buffers
stood as close as 0.1 um to the spare clusters and which failed LVS on 13
n-wells without a tap in the clock root area, and its figures differed from
those below (flat setup 12.2 ps at SS, hold 8.3 ps at FF, skew across the
boundary 81.2 ps at SS).

Both layouts were read in a copy of the development build of commit
``8c16fd6``, whose routed DEFs equal those of the release 1.6 build, in a
worktree at the same commit. No layout was built again. The checkout had
dated every source after the build, so the tracked files were dated back
to before the build's first file. Each content stamp of the grade (the
partition's synthesis, layout and latency inputs, the top's four view
stamps and its grade stamp) was then computed again and found equal to
the stamp in the build. With these stamps held by ``-o``, ``make -n``
showed no layout step to run. The copy's partition netlist ``emt_way.v``
and typical timing view ``emt_way_typical.lib`` were older than the
partition's routed DEF, so both were written again from it by their make
targets before the runs. The DEF digests were checked before and after the
runs.

Flat timing was run again into a folder of its own, and every timing figure
below comes from its files (``slow.`` and ``fast.`` ``cross_boundary.rpt``,
``cross_skew.rpt``, ``summary``, ``setup.rpt``, ``hold.rpt``,
``latency.csv`` and ``partition_pins.csv``). The old figures were read from
release 1.5's grade build, and where the old record gave no figure, the
same scripts were run on that build's files.

Commands
--------

From the worktree's root, with ``STAMPS`` the ``-o`` options for the eight
stamps, ``OLD`` release 1.5's grade build folder and ``SCRATCH`` a scratch
copy of the grade top's build folder::

    git ls-files | xargs -d '\n' touch -h -d '2026-12-24 18:40:00 UTC'
    make GRADE=1300 $STAMPS LAYOUT_THREADS=1 build/grade_1300/handoff/emt_way/emt_way.v \
        build/grade_1300/handoff/emt_way/emt_way_typical.lib
    make GRADE=1300 $STAMPS flat-timing FLAT_DIR=$PWD/build/cross-boundary-1300-2/flat
    python3 scripts/check_latency_table.py --table build/grade_1300/emt_way/clock_latency.csv \
        --flat-dir build/cross-boundary-1300-2/flat --bound 2.0
    awk -F, -v OFS=, '$1 == "key_q[42]$_SDFF_PP0_/CLK" { $4 += 3 } 1' build/grade_1300/emt_way/clock_latency.csv \
        >build/cross-boundary-1300-2/latency_shifted.csv
    python3 scripts/check_latency_table.py --table build/cross-boundary-1300-2/latency_shifted.csv \
        --flat-dir build/cross-boundary-1300-2/flat --bound 2.0
    python3 scripts/clock_summary.py --flat-dir build/cross-boundary-1300-2/flat \
        --table build/grade_1300/emt_way/clock_latency.csv

    cp -a build/grade_1300/emt_slice $SCRATCH
    printf 'write_verilog $::env(RESULTS_DIR)/5_1_before_recovery.v\nsource %s\nwrite_verilog $::env(RESULTS_DIR)/5_1_after_recovery.v\n' \
        $PWD/flow/recover.tcl >$SCRATCH/recover_wrap.tcl
    make GRADE=1300 $STAMPS SLICE_BUILD=$SCRATCH FLOW_THREADS=1 RECOVER_TCL=$SCRATCH/recover_wrap.tcl \
        -W $PWD/flow/slice/route_check.tcl global-route-slice
    python3 scripts/boundary_cells.py --netlist build/grade_1300/emt_slice/results/asap7/emt_slice/base/6_final.v \
        --way-netlist build/grade_1300/emt_way/flow/results/asap7/emt_way/base/6_final.v \
        --compare $SCRATCH/results/asap7/emt_slice/base/5_1_before_recovery.v \
        --compare $SCRATCH/results/asap7/emt_slice/base/5_1_after_recovery.v \
        --compare $OLD/emt_slice/results/asap7/emt_slice/base/6_final.v
    python3 scripts/boundary_cells.py --netlist $OLD/emt_slice/results/asap7/emt_slice/base/6_final.v \
        --way-netlist $OLD/emt_way/flow/results/asap7/emt_way/base/6_final.v

Flat timing took 25 s for both modes at both corners with four threads,
the scratch global route 84 s on one thread, the trace 2 s for four
netlists, and each check script under a second. The scratch global route
exits with an error after its results are written (see Cells left as
built).

What changed since release 1.5
------------------------------

The flat runs sum up as follows::

    flat func slow: setup 22.6 ps, hold 30.0 ps, insertion 564.1 ps (u_merge.res_data[6]$_SDFF_PP0_/CLK), cross-boundary skew 72.8 ps over 8408 paths
    flat func fast: setup 194.7 ps, hold 11.0 ps, insertion 300.6 ps (u_overflow_bank.data[10]$_SDFF_PP0_/CLK), cross-boundary skew 28.2 ps over 8408 paths
    cross_skew_ps 72.8 u_reg_port.u_core_reset_sync.stage2$_DFF_PN0_/CLK -> u_way1/op_q[2]$_SDFF_PP0_/CLK

These are the development build's figures. Both corners time 8,408 paths
across the boundary, and no driven net lacks its extracted wires. The worst
setup at SS, 22.6 ps, is the output path from ``u_merge.res_data[18]`` to
the ``res_data[18]`` port. The worst hold at FF, 11.0 ps, is the scan input
of ``u_reg_port.u_read_return.held_data[19]``, and the register port's
input ``reg_wdata[0]`` into its staging register ``key2[0]`` follows with
11.2 ps (see Register port staging below). None of these is across the
boundary.

Most of what moved comes from the top's own clock branch. The tree step
aims the top's registers at the mean of the copies' port registers and
picks the delay line for that aim. On this top the aim was 502.4 ps at SS,
and the line of seven stages first landed the registers at 505.8 ps. The
step's last report, after the branch's leaves were built, puts them at
548.3 ps, 45.9 ps past the aim. On release 1.5's top the same report gave
533.9 ps against an aim of 507.9 ps (26.0 ps past). The tree log gives,
for release 1.6 and then release 1.5::

    [INFO FLW-0985] Delay line of 7 ending in BUFx12_ASAP7_75t_R: top registers at 505.8 and 274.2 ps.
    [INFO FLW-0985] Delay line of 7 ending in BUFx16f_ASAP7_75t_R: top registers at 548.3 and 297.0 ps.

    [INFO FLW-0985] Delay line of 7 ending in BUFx4_ASAP7_75t_R: top registers at 490.3 and 264.5 ps.
    [INFO FLW-0985] Delay line of 7 ending in BUFx16f_ASAP7_75t_R: top registers at 533.9 and 285.7 ps.

In flat timing the arms reach the copies' clock pins about 8 ps earlier
than on release 1.5's top, and the key and result registers arrive 10.6 ps
later on average (524.7 against 514.1 ps at SS). The top's launching
registers therefore arrive 24.9 to 28.2 ps after the copies' port
registers at SS, where they arrived 12.3 to 17.0 ps before them. That
moves margin from hold into the copies to setup out of them, and from the
outputs of the top to the inputs. The widest skew across the boundary grew
from 51.5 to 72.8 ps at SS, on the core reset's synchronizer, whose clock
arrives at 562.8 ps (549.9 ps on release 1.5's top). The branch's leaves
add 42.5 ps after the delay line is chosen, about as on release 1.5's top
(43.6 ps), but the line itself lands 3.4 ps past the aim, where release
1.5's landed 17.6 ps short of it.

The recovery step still leaves the top's cells between the partitions'
pins and the top's first registers as built. The top's global route log
gives::

    [INFO FLW-0962] Held for the recovery: 481 clock cells, 1940 port cells, 7850 cells of kept groups, 9718 in all.

Results by copy
---------------

The table gives, for each copy, the worst slack over the paths between the
top's registers and the copy in each direction, the widest clock skew of
those paths in ``cross_skew.rpt``, and the hold repair cells whose output
reaches one of the copy's pins past buffers and inverters. No boundary path
of either top comes within 10 ps of failing.

.. list-table:: Boundary of each copy (ps), release 1.5 (``emt_slice-1300-route-3``) and release 1.6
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
     - 58.4
     - 243.7
     - 30.2
     - 74.6
     - 50.0
     - 32.7
     - 3 on ``scan_in[0]``, 1 on ``upd_way[0]``
   * - ``u_way0``, 1.6
     - 57.4
     - 279.3
     - 37.2
     - 58.6
     - 70.7
     - 26.9
     - 3 on ``scan_in[0]``
   * - ``u_way1``, 1.5
     - 92.5
     - 149.3
     - 23.3
     - 78.1
     - 50.8
     - 32.4
     - 1 on ``scan_in[0]``, 8 on ``upd_bucket`` and ``upd_mask``
   * - ``u_way1``, 1.6
     - 58.7
     - 144.9
     - 65.4
     - 54.3
     - 72.8
     - 28.2
     - 2 on ``scan_in[0]``
   * - ``u_way2``, 1.5
     - 87.5
     - 153.2
     - 51.5
     - 77.5
     - 51.5
     - 35.3
     - 0
   * - ``u_way2``, 1.6
     - 63.2
     - 270.0
     - 67.1
     - 54.4
     - 69.4
     - 27.5
     - 0
   * - ``u_way3``, 1.5
     - 87.1
     - 207.2
     - 32.4
     - 52.7
     - 50.3
     - 34.8
     - 0
   * - ``u_way3``, 1.6
     - 62.5
     - 294.6
     - 54.5
     - 56.7
     - 70.0
     - 27.3
     - 0, 1 behind ``evt_corrected``

The core reset sets the worst setup into ``u_way0`` and ``u_way1`` at SS,
now 57.4 ps into ``u_way0``, 1.0 ps below release 1.5's worst (58.4 ps into
the same copy). Into ``u_way2`` and ``u_way3`` the key stage's read strobe
into the copies' input clock gate is worst, with 62.5 and 63.2 ps. Setup
into the copies lost 1.0 ps at ``u_way0`` and 24.3 to 33.8 ps at the
others, because the top's registers launch later. Setup out of the copies
gained 35.6 to 116.8 ps at ``u_way0``, ``u_way2`` and ``u_way3`` and lost
4.4 ps at ``u_way1``. Hold into them at FF rose from 23.3 to 37.2 ps at its
worst, with no hold cell left on the update bus. Hold out of the copies
fell by 16.0 to 23.8 ps at ``u_way0`` to ``u_way2`` and rose by 4.0 ps at
``u_way3``. The worst, 54.3 ps out of ``u_way1``, is 1.6 ps above release
1.5's. The closest paths are::

    u_way0  setup      57.4  u_reg_port.u_core_reset_sync.stage2$_DFF_PN0_/QN -> u_way0/res_data[27]$_SDFF_PP0_/D (other in)
    u_way1  setup      58.7  u_reg_port.u_core_reset_sync.stage2$_DFF_PN0_/QN -> u_way1/res_data[27]$_SDFF_PP0_/D (other in)
    u_way0  hold       37.2  u_key_stage.upd_key[16]$_SDFF_PP0_/QN -> u_way0/key_q[16]$_SDFF_PP0_/D (other in)
    u_way1  hold       54.3  u_way1/evt_fence$_SDFF_PP0_/QN -> u_merge.in_evt_fence[1]$_SDFF_PP0_/D (other out)

The widest skew at SS is on the core reset into every copy (69.4 to
72.8 ps). Without the reset it is 69.0 ps, from ``u_way1/evt_corrected``
into the merge, so the result paths carry nearly the same skew. At FF it
stays between 26.9 and 28.2 ps.

Clock arrival
-------------

Each copy still has 184 port registers, and the top keeps 213 launching and
51 capturing registers for every copy. The arms reach the copies' clock
pins within 3.3 ps of one another at SS and 2.4 ps at FF (4.4 and 3.3 ps
on release 1.5's top), with ``u_way2`` the latest. They deliver 13.2 to
13.5 ps of transition at SS and 7.0 to 7.2 ps at FF, against the 14 and
7 ps that the latency table assumes.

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
     - 204.2
     - 507.8
     - 533.9
     - 481.8
     - 111.3
     - 276.8
     - 281.5
     - 250.5
   * - ``u_way1``
     - 202.2
     - 505.7
     - 533.9
     - 479.9
     - 110.0
     - 275.5
     - 281.5
     - 249.7
   * - ``u_way2``
     - 205.5
     - 509.0
     - 533.9
     - 481.0
     - 112.5
     - 277.9
     - 281.5
     - 249.4
   * - ``u_way3``
     - 205.1
     - 508.5
     - 533.9
     - 480.9
     - 111.8
     - 277.2
     - 281.5
     - 249.0

The launching registers spread from 513.3 to 563.9 ps at SS and the
capturing registers from 474.0 to 562.8 ps. The capturing registers arrive
25.8 to 28.0 ps before the port registers at SS. At FF the launching
registers arrive 3.6 to 6.0 ps after the port registers, where they
arrived 17.7 to 21.0 ps before them, and the capturing registers 25.8 to
28.5 ps before them, against 28.2 to 33.5 ps.

The same flat files give, through ``scripts/clock_summary.py``, with
release 1.5's top in the second line of each pair::

    core_clk pin to the key and result registers: 486.4, 564.1; 258.3, 300.4; mean 524.7 and 279.5 over 116 pins
    core_clk pin to the key and result registers: 476.7, 552.2; 250.9, 290.9; mean 514.1 and 270.6 over 116 pins
    core_clk pin to any flop or memory clock pin: 413.1, 564.1; 214.5, 300.6; mean 479.6 and 260.7 over 15619 pins
    core_clk pin to any flop or memory clock pin: 408.7, 566.5; 214.2, 297.1; mean 484.9 and 263.6 over 15619 pins
    core_clk pin to each partition clock pin: 177.9, 205.5; 96.7, 112.5
    core_clk pin to each partition clock pin: 185.3, 214.9; 100.8, 117.9

Arm growth and the far leg
--------------------------

Under the script's 20 ps arm growth, measured in the same flat run, hold
into ``u_way0`` at FF is now the first check to go, with 16.2 ps left,
against 2.3 ps into ``u_way1`` on release 1.5's top. At SS setup into
``u_way0`` goes first, with 76.4 ps left::

    u_way0  measured  385.2              16.2               483.1              77.6
    First to fail: hold into u_way0, 16.2 ps left

The far copy is still ``u_way1``. Apart from the result outputs, the memory
edge is the tightest boundary of its leg, at 30.7 ps, and the overflow
search in the top follows with 38.6 ps, 1.2 ps less than on release 1.5's
top. Its worst path, from ``key_value[26]`` into
``u_overflow_bank.data[21]``, passes two hold cells worth 59.0 ps. The leg
still needs no spare stage.

.. list-table:: Worst setup slack at SS (ps) on the far leg of ``u_way1``
   :header-rows: 1

   * - Stage boundary
     - Release 1.5
     - Release 1.6
   * - E0 to E1, broadcast into the copy
     - 114.1
     - 113.8
   * - E0 to E1, overflow search in the top
     - 39.8
     - 38.6
   * - E1 to E2, memory edge
     - 27.0
     - 30.7
   * - E6 to E7, return to the merge
     - 149.3
     - 144.9
   * - E7 to E8, merge of all sources
     - 44.9
     - 48.2
   * - E10 to the pins
     - 44.9
     - 22.6

The result outputs lost 22.3 ps, because ``u_merge.res_data`` launches
with the latest registers of the top (564.1 ps at ``res_data[6]``) while the
output budget counts from the mean arrival of the port registers. This path
now sets the top's flat setup.

Register port staging
---------------------

The register port's staging registers (``key0`` to ``key2`` in
``u_reg_port.u_front``) capture ``reg_wdata`` directly, so their input
hold depends on where ``reg_clk`` reaches them against the port's mean,
from which the input budget counts. The mean over the 121 register port
registers in the top's clock latency table (``latency.csv``, midway
between early and late) is 199.6 ps at SS and 102.1 ps at FF (211.2 and
108.7 ps on release 1.5's top).

.. list-table:: ``reg_clk`` at the staging registers against the port's mean (ps), flat timing
   :header-rows: 1

   * - Group
     - Release 1.5, SS
     - Release 1.6, SS
     - Release 1.5, FF
     - Release 1.6, FF
   * - ``key0`` (32)
     - +33.0
     - +53.5
     - +15.2
     - +24.2
   * - ``key1`` (32)
     - +55.4
     - +52.4
     - +30.3
     - +28.9
   * - ``key2`` (16)
     - +27.7
     - -10.4
     - +13.4
     - -4.6
   * - Worst input hold at a staging register
     - 29.1 (``key2[14]``)
     - 30.0 (``key2[0]``)
     - 11.2 (``key2[14]``)
     - 11.2 (``key2[0]``)

The worst input hold is on ``key2`` at both corners on both tops. At FF
the input's reference register reaches 89.4 ps and ``key2[0]`` 105.5 ps,
16.1 ps apart (16.8 ps on release 1.5's top), and the register's hold time
is -0.2 ps (-1.1 ps on release 1.5's top)::

    Startpoint: reg_wdata[0] (input port clocked by reg_clk)
    Endpoint: u_reg_port.u_front.key2[0]$_SDFF_PP0_
      89.4   89.4   clock network delay (propagated)
     105.5  105.5   clock network delay (propagated)
      -0.2  115.3   library hold time
      11.2   slack (MET)

``key0`` and ``key1`` arrive 52 to 54 ps after the mean at SS, about the
offset that failed hold by 54 ps in run ``emt_slice-1300-route-3b``. Here
the hold repair pads every one of their D inputs, with 40 hold cells on
``key0`` and 53 on ``key1``, where release 1.5's top had none on ``key0``
and 45 on 29 bits of ``key1``. ``key2`` has no hold cell on either top.
The top's hold cells on the register port rose from 244 to 314 (run
``hold-bank-1300-2``). The next staging endpoint at FF after the ``key2``
inputs is the scan input of ``key1[26]``, with 13.9 ps.

Hold cells on the buses
-----------------------

The flat report finds 4 hold repair cells (0.3 um2) among the 2,303 top
buffers and inverters (187.9 um2) between the top's registers and the
copies, all of them for ``u_way3`` (10 on release 1.5's top). The top's
hold repair as a whole takes 1,580 cells, 3.50% of its 3,399.5 um2 (1,207
and 2.64% on release 1.5's top), 509 of them feeding the overflow bank.

Traced past buffers and inverters in the top's ``6_final.v``, five hold
cells reach a partition input, all on ``scan_in[0]``: ``hold14542``,
``hold15005`` and ``hold9382`` into ``u_way0`` from the top's
``scan_in[0]``, and ``hold14561`` and ``hold9392`` into ``u_way1`` from
``scan_in[4]``. None reaches the key or update buses or ``core_rst_n``. One
hold cell sits behind an output of ``u_way3`` (``hold14630`` on
``evt_corrected``), on its way into the merge. The timer of run
``hold-bank-1300-2`` puts the same six cells in its partition boundary
group::

    hold at u_way0/scan_in[0]: hold14542 hold15005 hold9382
    hold at u_way1/scan_in[0]: hold14561 hold9392
    hold behind u_way3 outputs: hold14630
    hold cells at the copies' inputs: 5 of the top's 1580

Cells left as built
-------------------

``scripts/boundary_cells.py`` gives the figures of ``cross-boundary-1300``
exactly on release 1.5's grade netlist (3,227 cells, 424 registers, 1,166,
1,591, 1,517 and 1,397 by copy, 13 cells on the core reset and 13 hold
cells at the copies' inputs). On release 1.6's top it finds 3,016 cells,
424 of them registers, and by copy 999, 1,509, 1,488 and 1,409, a cell
that serves several copies counting for each. The 424 registers keep
release 1.5's names. One changed master: ``u_key_stage.upd_key[16]``, the
start of the worst hold path into ``u_way0``, went from RVT to LVT.

The scratch global route wrote a ``5_1_grt.def`` equal to the build's
(SHA-256 ``22982ecc``), with the same recovery counts in its log, and both
netlists around the recovery step. It then stopped with an error in
``flow/slice/route_check.tcl``, because the check sources
``route_overflow.tcl`` from the folder of ``RECOVER_TCL``, here the scratch
folder, so the scratch ``5_1_grt.odb`` is only the copied one. The first
version of this record ran into the same error. The recovery step changed
no cell on these paths and added none::

    against .../5_1_before_recovery.v: boundary same master 3016, master changed 0, removed 0, added 0
    against .../5_1_before_recovery.v: bank fan-in same master 5357, master changed 0, removed 0, added 0

The core reset's path from ``u_reg_port.u_core_reset_sync.stage2`` to the
copies' ``core_rst_n`` pins holds 11 cells, the synchronizer's last stage
included, against 13 on release 1.5's top. It leaves the synchronizer
through three inverters common to all copies and then three buffers to
each copy. ``u_way2`` and ``u_way3`` share all three of theirs, and
``u_way0`` and ``u_way1`` share two. Seven cells are LVT and four SLVT,
where release 1.5 had ten SLVT of 13::

    reset to u_way1: 7 cells: _15069_(INVx2_ASAP7_75t_SL) _15070_(INVx2_ASAP7_75t_SL) _15071_(INVx2_ASAP7_75t_SL) load_slew12405(BUFx3_ASAP7_75t_L) load_slew13024(BUFx3_ASAP7_75t_L) rebuffer2004(BUFx2_ASAP7_75t_L)
    reset: 11 cells, LVT 7, SLVT 4

.. list-table:: Cells between the copies' pins and the top's registers by threshold, ``core_rst_n`` included
   :header-rows: 1

   * - Top
     - Cells
     - RVT
     - LVT
     - SLVT
   * - Release 1.5 (``emt_slice-1300-route-3``)
     - 3,227
     - 2,479
     - 283
     - 465
   * - Release 1.6
     - 3,016
     - 2,268
     - 308
     - 440

Latency table against flat timing
---------------------------------

The check script passed with exit 0 on the grade's table::

    latency table: 186 port registers and 4 memory clock pins of 2906 sinks
    PASS slow u_way1: flat less table within -0.2 ps (at u_way1/bucket_q[4]$_SDFF_PP0_/CLK), bound 2.0
    PASS fast u_way0: flat less table within +0.4 ps (at u_way0/bucket_q[2]$_SDFF_PP0_/CLK), bound 2.0
    latency table: agrees with flat timing

The eight copy corners lie within -0.2 to +0.4 ps. Given a copy of the
table with 3 ps added to the late SS arrival of ``key_q[42]``, the script
failed the four SS corners, as it must, with exit 1::

    FAIL slow u_way1: flat less table within -3.0 ps (at u_way1/key_q[42]$_SDFF_PP0_/CLK), bound 2.0
    latency table: 4 of 8 partition corners beyond the bound

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (``cross-boundary-1300``)
     - Release 1.6 (``cross-boundary-1300-2``)
   * - Flat setup at SS, hold at FF
     - 19.4, 11.2 ps
     - 22.6, 11.0 ps
   * - Worst flat setup and hold endpoints
     - ``upd_result[16]``, ``key2[14]``
     - ``res_data[18]`` output, ``held_data[19]`` scan input
   * - Insertion delay at SS
     - 566.5 ps
     - 564.1 ps
   * - Skew across the boundary, SS and FF
     - 51.5, 35.3 ps
     - 72.8, 28.2 ps
   * - Top registers past their aim at SS, tree step
     - 26.0 ps
     - 45.9 ps
   * - Launching less port registers at SS
     - -17.0 to -12.3 ps
     - +24.9 to +28.2 ps
   * - Worst setup into the copies at SS
     - 58.4 ps (``u_way0``, core reset)
     - 57.4 ps (``u_way0``, core reset)
   * - Worst setup out of the copies at SS
     - 149.3 ps (``u_way1``)
     - 144.9 ps (``u_way1``)
   * - Worst hold into the copies at FF
     - 23.3 ps (``u_way1``, update bus)
     - 37.2 ps (``u_way0``, update bus)
   * - Worst hold out of the copies at FF
     - 52.7 ps (``u_way3``)
     - 54.3 ps (``u_way1``)
   * - Endpoints within 10 ps
     - 0
     - 0
   * - Left after a 20 ps longer arm
     - 2.3 ps (hold into ``u_way1``)
     - 16.2 ps (hold into ``u_way0``)
   * - Overflow search and memory edge of the far leg at SS
     - 39.8, 27.0 ps
     - 38.6, 30.7 ps
   * - Hold cells between the top's registers and the copies
     - 10
     - 4
   * - Hold cells at the partition inputs, by netlist
     - 13, 4 on ``scan_in[0]`` and 9 on the update bus
     - 5, all on ``scan_in[0]``
   * - Hold cells of the top
     - 1,207 (2.64%)
     - 1,580 (3.50%)
   * - Cells between the copies' pins and the top's registers
     - 3,227
     - 3,016
   * - Cells on the core reset to the copies
     - 13
     - 11
   * - Boundary cells changed by the recovery step
     - not checked
     - 0 of 3,016, none added
   * - Latency table less flat timing, worst copy corner
     - +1.1 ps
     - -0.2 to +0.4 ps

Not measured
------------

- The shift mode. The same run wrote its flat files (setup 569.2 ps at SS,
  hold 11.0 ps at FF), but they were not read for this record.
- ``make latency-check`` was not run, because it runs flat timing again
  into the build's own folder. The check script was run with its
  arguments on this record's flat files.
- The failing cases of the cross-boundary report (``make
  cross-boundary-case`` and the two cut cases) were not run on this top.
- Why the top's branch lands 45.9 ps past its aim, and why the delay line
  chosen lands past the aim where release 1.5's landed short of it, were
  not traced.
- The staging registers' hold is given from the flat reports, which list
  the worst endpoints only. The hold cells on their D inputs were counted
  in the netlists with a scratch trace past buffers, kept outside the tree.
- The scratch global route's database was not compared with the build's,
  because the run stopped before writing it. Its DEF was compared instead.
- The names of the logic cells cannot be matched between releases, because
  the two synthesis netlists differ throughout. Only the registers were
  compared with release 1.5's top.
